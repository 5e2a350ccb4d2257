import argparse
import sys
from collections import Counter
from pathlib import Path


def read_layout(kdb, path):
    if not Path(path).is_file():
        print(f"gds-diff: {path} not found")
        sys.exit(2)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"gds-diff: cannot read {path}: {error}")
        sys.exit(2)
    if len(layout.top_cells()) != 1:
        print(f"gds-diff: {path} has {len(layout.top_cells())} top cells, expected one")
        sys.exit(2)
    return layout, layout.top_cells()[0]


def texts(kdb, layout, top, layer, datatype):
    found = set()
    index = layout.find_layer(layer, datatype)
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, round(text.x * layout.dbu, 4), round(text.y * layout.dbu, 4)))
        shapes.next()
    return found


def references(layout, top):
    found = Counter()
    for instance in top.each_inst():
        trans = instance.dcplx_trans
        name = layout.cell(instance.cell_index).name
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        found[(name, round(trans.disp.x, 4), round(trans.disp.y, 4), int(trans.angle), trans.is_mirror(), count)] += 1
    return found


def box_text(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report")
    parser.add_argument("--cluster", type=float, default=1.0)
    args = parser.parse_args()
    import klayout.db as kdb

    layout_a, top_a = read_layout(kdb, args.before)
    layout_b, top_b = read_layout(kdb, args.after)
    dbu = layout_a.dbu
    if abs(layout_b.dbu - dbu) > 1e-12:
        print(f"gds-diff: database units differ, {dbu} and {layout_b.dbu}")
        sys.exit(2)
    lines = [f"before {args.before}: top cell {top_a.name}",
             f"after  {args.after}: top cell {top_b.name}",
             f"database unit {dbu} um, clusters join XOR shapes closer than {args.cluster} um", ""]

    # layers
    infos = sorted({(layout_a.get_info(i).layer, layout_a.get_info(i).datatype) for i in layout_a.layer_indexes()}
                   | {(layout_b.get_info(i).layer, layout_b.get_info(i).datatype) for i in layout_b.layer_indexes()})
    table = [f"{'layer':>8} {'xor_um2':>10} {'xor_polygons':>12} {'clusters':>8} {'texts_removed':>13} {'texts_added':>11}"]
    details = []
    grow = int(round(args.cluster / 2 / dbu))
    for layer, datatype in infos:
        regions = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(layer, datatype)
            regions.append(kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index)))
        xor = (regions[0] ^ regions[1]).merged()
        texts_a = texts(kdb, layout_a, top_a, layer, datatype)
        texts_b = texts(kdb, layout_b, top_b, layer, datatype)
        removed_texts = sorted(texts_a - texts_b)
        added_texts = sorted(texts_b - texts_a)
        if xor.is_empty() and not removed_texts and not added_texts:
            continue
        clusters = []
        for cluster in xor.sized(grow).merged().each():
            members = xor.interacting(kdb.Region(cluster))
            clusters.append((members.bbox(), members.count(), members.area() * dbu * dbu))
        clusters.sort(key=lambda item: (item[0].left, item[0].bottom))
        table.append(f"{layer:>5}/{datatype:<3}{xor.area() * dbu * dbu:10.4f} {xor.count():12d} {len(clusters):8d} "
                     f"{len(removed_texts):13d} {len(added_texts):11d}")
        details.append(f"layer {layer}/{datatype}: XOR {xor.area() * dbu * dbu:.4f} um2 in {xor.count()} polygons, "
                       f"{len(clusters)} clusters")
        for box, count, area in clusters:
            details.append(f"  {box_text(box, dbu)}  {count} polygons, {area:.4f} um2")
        for label, entries in (("text removed", removed_texts), ("text added", added_texts)):
            for string, x, y in entries:
                details.append(f"  {label} {string} at {x:.3f} {y:.3f}")
    lines.append(f"layers compared: {len(infos)}, layers that differ: {len(table) - 1}")
    lines.extend(table)
    lines.append("")
    lines.extend(details)

    # references in the top cell
    refs_a = references(layout_a, top_a)
    refs_b = references(layout_b, top_b)
    removed = sorted((refs_a - refs_b).elements())
    added = sorted((refs_b - refs_a).elements())
    lines.append("")
    lines.append(f"references in {top_a.name}: before {sum(refs_a.values())}, after {sum(refs_b.values())}, "
                 f"removed {len(removed)}, added {len(added)}")
    for label, entries in (("removed", removed), ("added", added)):
        by_cell = Counter(entry[0] for entry in entries)
        if by_cell:
            lines.append(f"  {label} by cell: " + ", ".join(f"{name} {count}" for name, count in sorted(by_cell.items())))
        for name, x, y, angle, mirror, count in entries:
            array = f", array of {count}" if count > 1 else ""
            lines.append(f"  {label} {name} at {x:.3f} {y:.3f} r{angle}{' mirrored' if mirror else ''}{array}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)


if __name__ == "__main__":
    main()
