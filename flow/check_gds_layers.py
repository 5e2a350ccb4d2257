import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8")
KEPT = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "V6")


def fail(message):
    print(f"gds-layers: FAIL {message}")
    sys.exit(1)


def layer_map(path):
    maps = " ".join(re.findall(r"<layer-map>(.*?)</layer-map>", path.read_text(), re.S))
    layers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", maps):
        layers.setdefault(name.split(".")[0], set()).add((int(layer), int(datatype)))
    absent = [name for name in REMOVED + KEPT if name not in layers]
    if absent:
        fail(f"{path} maps no {' '.join(absent)}")
    return layers


def make_examples(directory, layers):
    directory.mkdir(parents=True, exist_ok=True)
    for name, extra in (("m1_to_m7.gds", ()), ("with_m8.gds", ("M8",))):
        layout = klayout.db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("example")
        for offset, layer_name in enumerate(KEPT + extra):
            layer, datatype = min(layers[layer_name])
            box = klayout.db.Box(0, offset * 800, 4000, offset * 800 + 400)
            top.shapes(layout.layer(layer, datatype)).insert(box)
        layout.write(str(directory / name))
        print(f"gds-layers: wrote {directory / name} with {' '.join(KEPT + extra)}")


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", help="GDS to check")
parser.add_argument("--make-examples", metavar="DIR", help="write a clean and an M8 example GDS into DIR")
args = parser.parse_args()
if not args.gds and not args.make_examples:
    fail("usage: $PYTHON_EXE flow/check_gds_layers.py GDS | --make-examples DIR")

try:
    import klayout.db
except ImportError:
    fail("the klayout module is not importable; run with $PYTHON_EXE")

if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
technology = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout/asap7.lyt"
if not technology.is_file():
    fail(f"missing {technology}")
layers = layer_map(technology)

if args.make_examples:
    make_examples(Path(args.make_examples), layers)
    sys.exit(0)

gds = Path(args.gds)
if not gds.is_file():
    fail(f"missing {gds}")
layout = klayout.db.Layout()
try:
    layout.read(str(gds))
except RuntimeError as error:
    fail(f"{gds} unreadable: {error}")
if layout.cells() == 0:
    fail(f"{gds} holds no cell")

# Every datatype of a removed layer counts (drawing, pin, label, blockage), and every cell, placed or not.
numbers = {layer for name in REMOVED for layer, _ in layers[name]}
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    name = next(name for name in REMOVED if info.layer in {layer for layer, _ in layers[name]})
    for cell in layout.each_cell():
        count = cell.shapes(index).size()
        if count:
            found += count
            box = next(cell.shapes(index).each()).bbox()
            print(f"gds-layers: {count} shapes on {name} ({info.layer}/{info.datatype}) in cell {cell.name}, "
                  f"first at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} um")

if found:
    fail(f"{gds} has {found} shapes on {'/'.join(REMOVED)}")
print(f"gds-layers: PASS, {gds} has no shape on {' '.join(REMOVED)} "
      f"({layout.cells()} cells, {len(list(layout.layer_indexes()))} layers)")
