"""Compare two GDS files by layout and by stream records.

  $PYTHON_EXE flow/gds_compare.py A.gds B.gds [--report REPORT]

Layout: a KLayout XOR of every layer (each layer/datatype of either file, all cells flattened into the top cell),
with the number of shapes on each side and the area of the XOR. Stream: the bytes that differ, the library header
(name, units and the two time stamps of BGNLIB), the time stamps of each structure (BGNSTR), the order of the
structures and the records outside the time stamps that differ. Exits 1 when the layouts differ, 0 when only the
stream records do.
"""
import argparse
import struct
import sys
from pathlib import Path

BGNLIB, LIBNAME, UNITS, BGNSTR, STRNAME = 0x01, 0x02, 0x03, 0x05, 0x06


def records(path):
    data = Path(path).read_bytes()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        yield position, kind, data[position + 4:position + length]
        position += length


def stream(path):
    found = {"libname": None, "bgnlib": None, "units": None, "structures": [], "other": []}
    stamp = None
    for position, kind, body in records(path):
        if kind == BGNLIB:
            found["bgnlib"] = struct.unpack(">12h", body[:24])
        elif kind == LIBNAME:
            found["libname"] = body.rstrip(b"\0").decode(errors="replace")
        elif kind == UNITS:
            found["units"] = body.hex()
        elif kind == BGNSTR:
            stamp = struct.unpack(">12h", body[:24])
        elif kind == STRNAME:
            found["structures"].append((body.rstrip(b"\0").decode(errors="replace"), stamp))
        else:
            found["other"].append((kind, body))
    return found


def stamp_text(values):
    if values is None:
        return "none"
    modified = "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*values[:6])
    accessed = "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*values[6:])
    return f"modified {modified}, accessed {accessed}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--report")
    args = parser.parse_args()
    import klayout.db as kdb

    lines = []
    bytes_a, bytes_b = Path(args.a).read_bytes(), Path(args.b).read_bytes()
    differing = sum(1 for x, y in zip(bytes_a, bytes_b) if x != y) + abs(len(bytes_a) - len(bytes_b))
    lines.append(f"A {args.a}: {len(bytes_a)} bytes")
    lines.append(f"B {args.b}: {len(bytes_b)} bytes")
    lines.append(f"bytes that differ: {differing}")

    sa, sb = stream(args.a), stream(args.b)
    lines.append(f"library name: A {sa['libname']}, B {sb['libname']}; units {'equal' if sa['units'] == sb['units'] else 'differ'}")
    lines.append(f"BGNLIB A: {stamp_text(sa['bgnlib'])}")
    lines.append(f"BGNLIB B: {stamp_text(sb['bgnlib'])}")
    names_a = [name for name, _ in sa["structures"]]
    names_b = [name for name, _ in sb["structures"]]
    lines.append(f"structures: A {len(names_a)}, B {len(names_b)}; same names {sorted(names_a) == sorted(names_b)}; "
                 f"same order {names_a == names_b}")
    stamps_differ = sum(1 for (_, x), (_, y) in zip(sa["structures"], sb["structures"]) if x != y)
    lines.append(f"structures whose BGNSTR time stamps differ: {stamps_differ}")
    if sa["structures"]:
        lines.append(f"  first BGNSTR A: {stamp_text(sa['structures'][0][1])}")
        lines.append(f"  first BGNSTR B: {stamp_text(sb['structures'][0][1])}")
    other = sum(1 for x, y in zip(sa["other"], sb["other"]) if x != y) + abs(len(sa["other"]) - len(sb["other"]))
    lines.append(f"other records (all but BGNLIB, LIBNAME, UNITS, BGNSTR, STRNAME) that differ: {other} "
                 f"of {len(sa['other'])}")

    layouts = []
    for path in (args.a, args.b):
        layout = kdb.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            print(f"gds-compare: {path} has {len(layout.top_cells())} top cells, expected one")
            sys.exit(2)
        layouts.append(layout)
    la, lb = layouts
    top_a, top_b = la.top_cells()[0], lb.top_cells()[0]
    lines.append(f"top cells: A {top_a.name}, B {top_b.name}; database units A {la.dbu}, B {lb.dbu}")
    infos = sorted({(la.get_info(i).layer, la.get_info(i).datatype) for i in la.layer_indexes()}
                   | {(lb.get_info(i).layer, lb.get_info(i).datatype) for i in lb.layer_indexes()})
    lines.append("")
    lines.append(f"{'layer':>8} {'shapes_A':>10} {'shapes_B':>10} {'xor_shapes':>10} {'xor_um2':>10} "
                 f"{'texts_A':>8} {'texts_B':>8} {'texts_xor':>9}")
    layers_differ = 0
    for layer, datatype in infos:
        regions = []
        for layout, top in ((la, top_a), (lb, top_b)):
            index = layout.find_layer(layer, datatype)
            regions.append(kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index)))
        texts = []
        for layout, top in ((la, top_a), (lb, top_b)):
            index = layout.find_layer(layer, datatype)
            found = set()
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.shape_flags = kdb.Shapes.STexts
                while not shapes.at_end():
                    text = shapes.shape().text.transformed(shapes.trans())
                    found.add((text.string, text.x, text.y))
                    shapes.next()
            texts.append(found)
        xor = regions[0] ^ regions[1]
        area = xor.area() * la.dbu ** 2
        text_xor = len(texts[0] ^ texts[1])
        if not xor.is_empty() or text_xor:
            layers_differ += 1
        lines.append(f"{layer:>5}/{datatype:<3} {regions[0].count():10d} {regions[1].count():10d} "
                     f"{xor.count():10d} {area:10.4f} {len(texts[0]):8d} {len(texts[1]):8d} {text_xor:9d}")
    lines.append("")
    lines.append(f"layers compared: {len(infos)}, layers whose XOR is not empty: {layers_differ}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    sys.exit(1 if layers_differ else 0)


if __name__ == "__main__":
    main()
