#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
KEPT_ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram7_64x256.lef"]


def fail(message):
    sys.exit(f"reduce_stack: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def mentions_removed(text):
    pattern = r"\b(" + "|".join(REMOVED_LAYERS) + r")\b"
    return re.findall(pattern, text)


def split_blocks(text):
    start = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)|^\s*(PROPERTYDEFINITIONS|UNITS)\s*$")
    blocks = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = start.match(lines[index])
        if not match:
            blocks.append((None, None, lines[index]))
            index += 1
            continue
        kind, name, section = match.groups()
        if section:
            kind, name = section, section
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        last = index + 1
        while last < len(lines) and not end.match(lines[last]):
            last += 1
        if last == len(lines):
            fail(f"{kind} {name} has no END line")
        blocks.append((kind, name, "".join(lines[index:last + 1])))
        index = last + 1
    return blocks


def block_layers(body):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.MULTILINE))


def reduce_tech_lef(text):
    blocks = split_blocks(text)
    layers = [name for kind, name, _ in blocks if kind == "LAYER"]
    for name in REMOVED_LAYERS + KEPT_ROUTING:
        if name not in layers:
            fail(f"technology LEF has no layer {name}, so it is not the expected kit file")
    kept = []
    dropped = []
    for kind, name, body in blocks:
        if kind == "LAYER" and name in REMOVED_LAYERS:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE") and block_layers(body) & set(REMOVED_LAYERS):
            dropped.append(f"{kind} {name}")
            continue
        kept.append(body)
    reduced = "".join(kept)
    leftover = mentions_removed(reduced)
    if leftover:
        fail(f"reduced LEF still names {sorted(set(leftover))}")
    return reduced, dropped


def reduce_tcl(text, command):
    kept = []
    dropped = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words and words[0] == command and mentions_removed(line):
            dropped.append(line.strip())
            continue
        kept.append(line)
    if not dropped:
        fail(f"no {command} line names a removed layer, so the input is not the expected kit file")
    reduced = "".join(kept)
    if mentions_removed(reduced):
        fail(f"reduced {command} settings still name a removed layer")
    return reduced, dropped


def reduce_layer_map(entries):
    kept = []
    for entry in entries:
        name = entry.split(":")[0].strip().strip("'")
        if name.split(".")[0] in REMOVED_LAYERS:
            continue
        kept.append(entry)
    return kept


def write_klayout_tech(template_path, output_path, lef_files):
    tree = ElementTree.parse(template_path)
    root = tree.getroot()
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        fail(f"{template_path} has no LEF/DEF reader options")

    # layer map
    layer_map = lefdef.find("layer-map")
    match = re.fullmatch(r"\s*layer_map\((.*)\)\s*", layer_map.text or "")
    if not match:
        fail(f"{template_path} has no layer_map() in its LEF/DEF options")
    entries = re.findall(r"'[^']*'", match.group(1))
    kept = reduce_layer_map(entries)
    if len(kept) == len(entries):
        fail(f"{template_path} maps none of the removed layers")
    layer_map.text = "layer_map(" + ";".join(kept) + ")"

    # absolute LEF paths, so that a DEF streamed from any folder keeps its vias
    old = lefdef.findall("lef-files")
    if not old:
        fail(f"{template_path} lists no LEF files")
    position = list(lefdef).index(old[0])
    for element in old:
        lefdef.remove(element)
    for offset, path in enumerate(lef_files):
        element = ElementTree.Element("lef-files")
        element.text = os.path.abspath(path)
        lefdef.insert(position + offset, element)

    root.find("base-path").text = os.path.dirname(os.path.abspath(template_path))
    root.find("name").text = "ASAP7 M1-M7"

    # via connections above M7
    connectivity = root.find("connectivity")
    for element in list(connectivity.findall("connection")):
        if set(element.text.split(",")) & set(REMOVED_LAYERS):
            connectivity.remove(element)
    for element in list(connectivity.findall("symbols")):
        if element.text.split("=")[0] in REMOVED_LAYERS:
            connectivity.remove(element)

    tree.write(output_path, encoding="utf-8", xml_declaration=True)
    return len(entries) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform")
    args = parser.parse_args()

    if not os.path.isdir(args.platform):
        fail(f"no ASAP7 platform at '{args.platform}' (is FLOW_HOME set?)")
    os.makedirs(args.out, exist_ok=True)
    lef_dir = os.path.join(args.platform, "lef")

    tech_in = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    tech_out = os.path.join(args.out, "asap7_tech_m7.lef")
    tech, dropped_lef = reduce_tech_lef(read_text(tech_in))
    write_text(tech_out, tech)

    rc, dropped_rc = reduce_tcl(read_text(os.path.join(args.platform, "setRC.tcl")), "set_layer_rc")
    write_text(os.path.join(args.out, "setRC.tcl"), rc)

    tracks, dropped_tracks = reduce_tcl(read_text(os.path.join(args.platform, "openRoad", "make_tracks.tcl")), "make_tracks")
    write_text(os.path.join(args.out, "make_tracks.tcl"), tracks)

    lefs = [tech_out]
    for name in CELL_LEFS + MACRO_LEFS:
        path = os.path.join(lef_dir, name)
        if not os.path.isfile(path):
            fail(f"missing input {path}")
        if block_layers(read_text(path)) & set(REMOVED_LAYERS):
            fail(f"{path} has geometry on a removed layer")
        lefs.append(path)
    template = os.path.join(args.platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(template):
        fail(f"missing input {template}")
    dropped_map = write_klayout_tech(template, os.path.join(args.out, "asap7_m7.lyt"), lefs)

    print(f"{tech_out}: removed {', '.join(dropped_lef)}")
    print(f"setRC.tcl: removed {len(dropped_rc)} lines, make_tracks.tcl: removed {len(dropped_tracks)} lines")
    print(f"asap7_m7.lyt: removed {dropped_map} layer map entries")


if __name__ == "__main__":
    main()
