"""Check of the abstract LEF against the final DEF and GDS.

  $PYTHON_EXE flow/check_views_lef.py --lef LEF --def DEF --gds GDS --report REPORT

It fails on a missing file, on a line of the LEF or of the DEF's DIEAREA, PINS and macro COMPONENTS that it does not
parse, and unless: the LEF has one macro whose size equals the DEF's die area with the origin at 0 0; its pins are
the DEF's pins by name, direction, layer and shape; its obstructions and pins cover all of the block's metal on
M1 to M7 (every shape of the GDS on those layers, and the footprint of each SRAM on the layers of its LEF, since the
SRAMs are empty cells in the GDS); and it names no layer above M7 of the kit's full stack, nor one that the kit
does not know.
"""
import argparse
import os
import re
import sys
from pathlib import Path

CHECK = "views-lef"
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_LAYER = "M7"


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path)


def to_dbu(text, dbu):
    value = float(text) * dbu
    if abs(value - round(value)) > 1e-6:
        fail(f"{text} um is off the {1 / dbu} um grid")
    return round(value)


# abstract LEF
LEF_PATTERNS = [
    ("version", r"VERSION \S+ ;"),
    ("busbit", r'BUSBITCHARS "\S+" ;'),
    ("divider", r'DIVIDERCHAR "\S+" ;'),
    ("units", r"UNITS"),
    ("database", r"DATABASE MICRONS (\d+) ;"),
    ("end_units", r"END UNITS"),
    ("macro", r"MACRO (\S+)"),
    ("foreign", r"FOREIGN (\S+) (\S+) (\S+) ;"),
    ("class", r"CLASS (\S+) ;"),
    ("origin", r"ORIGIN (\S+) (\S+) ;"),
    ("size", r"SIZE (\S+) BY (\S+) ;"),
    ("symmetry", r"SYMMETRY [XY R90 ]+;"),
    ("pin", r"PIN (\S+)"),
    ("direction", r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE|FEEDTHRU) ;"),
    ("use", r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF) ;"),
    ("shape", r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;"),
    ("port", r"PORT"),
    ("layer", r"LAYER (\S+) ;"),
    ("rect", r"RECT (\S+) (\S+) (\S+) (\S+) ;"),
    ("obs", r"OBS"),
    ("end_library", r"END LIBRARY"),
    ("end", r"END(?: (\S+))?"),
]


def parse_lef(path):
    lef = {"macros": [], "dbu": None}
    macro = pin = None
    section = None  # "port" or "obs"
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        for kind, pattern in LEF_PATTERNS:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            fail(f"{path}:{number}: unparsed line: {raw.strip()}")
        args = match.groups()
        if kind == "database":
            lef["dbu"] = int(args[0])
        elif kind == "macro":
            macro = {"name": args[0], "size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obs": []}
            lef["macros"].append(macro)
        elif kind in ("foreign", "class", "origin", "size", "symmetry") and macro is None:
            fail(f"{path}:{number}: {kind} outside a macro")
        elif kind == "foreign":
            macro["foreign"] = (args[0], args[1], args[2])
        elif kind == "origin":
            macro["origin"] = (args[0], args[1])
        elif kind == "size":
            macro["size"] = (args[0], args[1])
        elif kind == "pin":
            if macro is None or pin is not None:
                fail(f"{path}:{number}: PIN out of place")
            pin = {"name": args[0], "direction": None, "use": "SIGNAL", "shapes": set()}
            if args[0] in macro["pins"]:
                fail(f"{path}:{number}: pin {args[0]} given twice")
            macro["pins"][args[0]] = pin
        elif kind == "direction" and pin is not None:
            pin["direction"] = args[0]
        elif kind == "use" and pin is not None:
            pin["use"] = args[0]
        elif kind == "port":
            if pin is None:
                fail(f"{path}:{number}: PORT outside a pin")
            section, layer = "port", None
        elif kind == "obs":
            if macro is None:
                fail(f"{path}:{number}: OBS outside a macro")
            section, layer = "obs", None
        elif kind == "layer":
            if section is None:
                fail(f"{path}:{number}: LAYER outside PORT or OBS")
            layer = args[0]
        elif kind == "rect":
            if section is None or layer is None:
                fail(f"{path}:{number}: RECT without a layer")
            if lef["dbu"] is None:
                fail(f"{path}:{number}: RECT before DATABASE MICRONS")
            box = tuple(to_dbu(value, lef["dbu"]) for value in args)
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if section == "port":
                pin["shapes"].add((layer, box))
            else:
                macro["obs"].append((layer, box))
        elif kind == "end":
            name = args[0]
            if section is not None and name is None:
                section, layer = None, None
            elif pin is not None and name == pin["name"]:
                pin = None
            elif macro is not None and pin is None and section is None and name == macro["name"]:
                macro = None
            elif name != "UNITS":
                fail(f"{path}:{number}: unexpected {line}")
        elif kind in ("direction", "use", "shape"):
            fail(f"{path}:{number}: {kind} outside a pin")
    if lef["dbu"] is None:
        fail(f"{path} has no UNITS section with DATABASE MICRONS")
    if macro is not None or pin is not None:
        fail(f"{path} ends inside a macro or pin")
    return lef


# final DEF: units, die area, pins and the SRAM components
def transform(box, x, y, orient):
    x0, y0, x1, y1 = box
    points = [(x0, y0), (x1, y1)]
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
             "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
             "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}
    if orient not in turns:
        fail(f"unknown orientation {orient}")
    points = [turns[orient](a, b) for a, b in points]
    xs = [a + x for a, _ in points]
    ys = [b + y for _, b in points]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_def(path, macro_names):
    found = {"dbu": None, "die": None, "pins": {}, "macros": []}
    section = None
    pins_declared = None
    statement = []
    with open(path) as channel:
        for number, raw in enumerate(channel, 1):
            line = " ".join(raw.split())
            if section is None:
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    found["dbu"] = int(match.group(1))
                    continue
                if line.startswith("DIEAREA"):
                    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                    if not match:
                        fail(f"{path}:{number}: unparsed DIEAREA (a rectangle is expected): {line}")
                    found["die"] = tuple(int(value) for value in match.groups())
                    continue
                match = re.fullmatch(r"PINS (\d+) ;", line)
                if match:
                    section, pins_declared = "PINS", int(match.group(1))
                    continue
                if re.fullmatch(r"COMPONENTS \d+ ;", line):
                    section = "COMPONENTS"
                    continue
                continue
            if line == f"END {section}":
                if statement:
                    fail(f"{path}:{number}: {section} ends inside a statement")
                if section == "PINS" and len(found["pins"]) != pins_declared:
                    fail(f"{path}: PINS declares {pins_declared} pins and holds {len(found['pins'])}")
                section = None
                continue
            if not statement and not line.startswith("- "):
                fail(f"{path}:{number}: unparsed line in {section}: {line}")
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "PINS":
                parse_def_pin(path, number, text, found["pins"])
            else:
                match = re.fullmatch(r"- (\S+) (\S+) (.*);", text)
                if not match:
                    fail(f"{path}:{number}: unparsed component: {text[:120]}")
                name, master, rest = match.groups()
                if master in macro_names:
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                    if not place:
                        fail(f"{path}:{number}: SRAM {name} is not placed")
                    found["macros"].append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
    if section is not None:
        fail(f"{path} ends inside {section}")
    for key, what in (("dbu", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if found[key] is None:
            fail(f"{path} has no {what}")
    if pins_declared is None:
        fail(f"{path} has no PINS section")
    return found


def parse_def_pin(path, number, text, pins):
    match = re.match(r"- (\S+) \+ NET (\S+)(.*);$", text)
    if not match:
        fail(f"{path}:{number}: unparsed pin: {text[:120]}")
    name, _, rest = match.groups()
    direction = re.search(r"\+ DIRECTION (\S+)", rest)
    use = re.search(r"\+ USE (\S+)", rest)
    pin = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
           "shapes": set()}
    # Each PORT holds layers with rectangles and ends with its placement.
    ports = rest.split("+ PORT")
    head = ports[0] if len(ports) > 1 else rest
    ports = ports[1:] if len(ports) > 1 else [rest]
    leftover = re.sub(r"\+ (NET \S+|SPECIAL|DIRECTION \S+|USE \S+)", "", head).strip()
    if leftover:
        fail(f"{path}:{number}: unparsed words in pin {name}: {leftover}")
    for port in ports:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            fail(f"{path}:{number}: pin {name} has a port without a placement")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        body = port[:place.start()] + port[place.end():]
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            pin["shapes"].add((layer, transform((int(x0), int(y0), int(x1), int(y1)), x, y, orient)))
        body = re.sub(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "", body)
        body = re.sub(r"\+ (NET \S+|SPECIAL|DIRECTION \S+|USE \S+)", "", body).strip()
        if body:
            fail(f"{path}:{number}: unparsed words in pin {name}: {body[:80]}")
    if not pin["shapes"]:
        fail(f"{path}:{number}: pin {name} has no shape")
    pins[name] = pin


def stack_order(tech_lef):
    names = re.findall(r"^\s*LAYER (\S+)\s*$", tech_lef.read_text(), re.M)
    if TOP_LAYER not in names:
        fail(f"{tech_lef} has no {TOP_LAYER}")
    return names


def macro_size_and_layers(lef_path, master):
    text = lef_path.read_text()
    block = re.search(rf"MACRO {re.escape(master)}\b(.*?)END {re.escape(master)}\b", text, re.S)
    if not block:
        fail(f"{lef_path} has no macro {master}")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", block.group(1))
    if not size:
        fail(f"{lef_path}: {master} has no SIZE")
    return (float(size.group(1)), float(size.group(2))), set(re.findall(r"LAYER (\S+) ;", block.group(1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    lef_path, def_path, gds_path = need(args.lef), need(args.def_file), need(args.gds)
    full_tech = need(platform / "lef/asap7_tech_1x_201209.lef")
    layer_file = need(platform / "KLayout/asap7.lyt")
    macro_lefs = {"fakeram_256x128": need(platform / "lef/fakeram_256x128.lef"),
                  "fakeram7_64x256": need(platform / "lef/fakeram7_64x256.lef")}
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is not importable; run with $PYTHON_EXE")

    lines = []
    lef = parse_lef(lef_path)
    if len(lef["macros"]) != 1:
        fail(f"{lef_path} holds {len(lef['macros'])} macros, expected one")
    macro = lef["macros"][0]
    dbu = lef["dbu"]
    design = parse_def(def_path, set(macro_lefs))
    if design["dbu"] != dbu:
        fail(f"database units differ: LEF {dbu}, DEF {design['dbu']}")

    # outline
    if macro["size"] is None:
        fail(f"{lef_path}: macro {macro['name']} has no SIZE")
    size = tuple(to_dbu(value, dbu) for value in macro["size"])
    origin = tuple(to_dbu(value, dbu) for value in macro["origin"])
    x0, y0, x1, y1 = design["die"]
    if (x0, y0) != (0, 0) or origin != (0, 0):
        fail(f"die origin {x0} {y0} and LEF origin {origin} must both be 0 0")
    if size != (x1 - x0, y1 - y0):
        fail(f"LEF size {macro['size'][0]} x {macro['size'][1]} um differs from the die "
             f"{(x1 - x0) / dbu} x {(y1 - y0) / dbu} um")
    lines.append(f"size: LEF {macro['size'][0]} x {macro['size'][1]} um equals the DEF die area")

    # pins by name, direction, layer and shape
    lef_pins, def_pins = macro["pins"], design["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing or extra:
        fail(f"pins in the DEF only: {' '.join(missing[:10]) or 'none'}; in the LEF only: "
             f"{' '.join(extra[:10]) or 'none'}")
    differ = []
    for name in sorted(def_pins):
        if lef_pins[name]["shapes"] != def_pins[name]["shapes"]:
            differ.append(f"{name} shapes LEF {sorted(lef_pins[name]['shapes'])[:2]} DEF "
                          f"{sorted(def_pins[name]['shapes'])[:2]}")
        elif lef_pins[name]["direction"] != def_pins[name]["direction"]:
            differ.append(f"{name} direction LEF {lef_pins[name]['direction']} DEF {def_pins[name]['direction']}")
    if differ:
        fail(f"{len(differ)} pins differ: " + "; ".join(differ[:5]))
    shape_count = sum(len(pin["shapes"]) for pin in def_pins.values())
    lines.append(f"pins: {len(def_pins)} pins with {shape_count} shapes match the DEF by name, direction, layer "
                 f"and shape")

    # layers: nothing above the top layer
    order = stack_order(full_tech)
    top = order.index(TOP_LAYER)
    used = {layer for pin in lef_pins.values() for layer, _ in pin["shapes"]} | {layer for layer, _ in macro["obs"]}
    unknown = sorted(layer for layer in used if layer not in order)
    above = sorted(layer for layer in used if layer in order and order.index(layer) > top)
    if unknown or above:
        fail(f"layers above {TOP_LAYER}: {' '.join(above) or 'none'}; unknown layers: {' '.join(unknown) or 'none'}")
    lines.append(f"layers: {' '.join(sorted(used, key=order.index))}, none above {TOP_LAYER}")

    # obstructions over the block's metal
    maps = " ".join(re.findall(r"<layer-map>(.*?)</layer-map>", layer_file.read_text(), re.S))
    numbers = {}
    for name, layer, _ in re.findall(r"'\s*(M\d)(?:\.PIN)?\s*:\s*(\d+)/(\d+)\s*'", maps):
        numbers.setdefault(name, set()).add(int(layer))
    absent = [name for name in METALS if name not in numbers]
    if absent:
        fail(f"{layer_file} maps no {' '.join(absent)}")
    layout = kdb.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        fail(f"{gds_path} unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells, expected one")
    scale = layout.dbu * dbu
    footprints = {}
    for name, master, x, y, orient in design["macros"]:
        (width, height), layers = macro_size_and_layers(macro_lefs[master], master)
        # The placement point is the lower left corner of the macro as placed.
        turned = transform((0, 0, round(width * dbu), round(height * dbu)), 0, 0, orient)
        box = (x, y, x + turned[2] - turned[0], y + turned[3] - turned[1])
        for layer in layers:
            footprints.setdefault(layer, []).append(box)
    if not design["macros"]:
        fail(f"{def_path} places no SRAM")
    lines.append(f"obstructions: {len(design['macros'])} SRAM footprints count as metal on their LEF layers")
    lines.append(f"{'layer':6} {'metal_shapes':>12} {'uncovered_um2':>14}")
    bad = []
    for name in METALS:
        metal = kdb.Region()
        shapes = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers[name] and info.datatype in (0, 251):
                region = kdb.Region(tops[0].begin_shapes_rec(index))
                shapes += region.count()
                metal += region
        if not shapes and name != "M7":
            fail(f"{gds_path} has no shape on {name}")
        for box in footprints.get(name, []):
            metal.insert(kdb.Box(*(round(value / scale) for value in box)))
        cover = kdb.Region()
        for layer, box in macro["obs"]:
            if layer == name:
                cover.insert(kdb.Box(*(round(value / scale) for value in box)))
        for pin in lef_pins.values():
            for layer, box in pin["shapes"]:
                if layer == name:
                    cover.insert(kdb.Box(*(round(value / scale) for value in box)))
        left = metal - cover
        area = left.area() * layout.dbu ** 2
        lines.append(f"{name:6} {shapes:12d} {area:14.4f}")
        if not left.is_empty():
            box = left.bbox()
            bad.append(f"{name} {area:.4f} um2 of metal outside the obstructions and pins, within "
                       f"({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) "
                       f"({box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f})")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join([f"{CHECK}: {lef_path} against {def_path} and {gds_path}"] + lines) + "\n")
    if bad:
        fail("; ".join(bad) + f" (report {args.report})")
    print(f"{CHECK}: PASS, {lines[0]}; {len(def_pins)} pins match the DEF; obstructions cover the metal on "
          f"M1 to M7; nothing above {TOP_LAYER} (report {args.report})")


if __name__ == "__main__":
    main()
