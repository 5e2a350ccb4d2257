"""Check of a hand-off SPEF and of its read-back.

  python3 flow/check_views_spef.py SPEF ANNOTATION_LOG [--design NAME]

SPEF is parsed line by line: the header keywords, *NAME_MAP, *PORTS and every *D_NET with its *CONN, *CAP, *RES
and *END; it fails on a line that fits none of these, on a missing section and on a net that is not closed.
ANNOTATION_LOG is the output of report_parasitic_annotation -report_unannotated in a session that read the SPEF
(flow/views.tcl, VIEW=check), split into drivers whose net has a load and drivers without one (such as the SRAMs'
unused read bits, which have no wire); it fails unless no driver with a load is unannotated and none is partly
annotated.
"""
import argparse
import re
import sys
from pathlib import Path

CHECK = "views-spef"
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
REQUIRED = ("*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
NUMBER = r"-?[0-9.]+(?:[eE][-+]?\d+)?"
NODE = r"\S+"


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def check_spef(path, design):
    seen = set()
    section = "header"
    nets = 0
    open_net = None
    part = None
    with open(path) as channel:
        for number, raw in enumerate(channel, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            word = line.split(None, 1)[0]
            if section == "header":
                if word in HEADER:
                    seen.add(word)
                    if word == "*DESIGN" and line != f'*DESIGN "{design}"':
                        fail(f"{path}:{number}: {line}, expected design {design}")
                    continue
                if word == "*NAME_MAP":
                    section = "name_map"
                    continue
                if word == "*PORTS":
                    section = "ports"
                    continue
                fail(f"{path}:{number}: unparsed header line: {line[:100]}")
            if section == "name_map":
                if re.fullmatch(r"\*\d+ \S+", line):
                    continue
                if word == "*PORTS":
                    section = "ports"
                    continue
            if section == "ports":
                if re.fullmatch(r"\S+ [IOB](?: \*C \S+ \S+)?(?: \*L \S+)?(?: \*S \S+ \S+)?", line) and word != "*D_NET":
                    continue
            if section in ("name_map", "ports", "nets") and word == "*D_NET":
                if open_net is not None:
                    fail(f"{path}:{number}: *D_NET {open_net} is not closed by *END")
                if not re.fullmatch(rf"\*D_NET {NODE} {NUMBER}", line):
                    fail(f"{path}:{number}: unparsed line: {line[:100]}")
                section, open_net, part = "nets", line.split()[1], "head"
                nets += 1
                continue
            if section == "nets" and open_net is not None:
                if word in ("*CONN", "*CAP", "*RES"):
                    part = word
                    continue
                if word == "*END":
                    open_net = None
                    continue
                if part == "*CONN" and re.fullmatch(r"\*[IP] \S+ [IOB](?: \*C \S+ \S+)?(?: \*L \S+)?(?: \*D \S+)?",
                                                     line):
                    continue
                if part == "*CAP" and re.fullmatch(rf"\d+ {NODE}(?: {NODE})? {NUMBER}", line):
                    continue
                if part == "*RES" and re.fullmatch(rf"\d+ {NODE} {NODE} {NUMBER}", line):
                    continue
            fail(f"{path}:{number}: unparsed line in {section}: {line[:100]}")
    missing = [word for word in REQUIRED if word not in seen]
    if missing:
        fail(f"{path} has no {' '.join(missing)} in its header")
    if section != "nets":
        fail(f"{path} has no *D_NET section")
    if open_net is not None:
        fail(f"{path} ends inside *D_NET {open_net}")
    return nets


def check_annotation(path):
    text = path.read_text()
    found = {}
    for kind, pattern in (("unannotated", r"unannotated drivers with a load: (\d+)"),
                          ("partially unannotated", r"Found (\d+) partially unannotated drivers\."),
                          ("without a load", r"unannotated drivers without a load: (\d+)")):
        match = re.search(pattern, text)
        if not match:
            fail(f"{path} has no count of {kind} drivers; did report_parasitic_annotation run?")
        found[kind] = int(match.group(1))
    if "views-spef-readback: done" not in text:
        fail(f"{path} does not end with the read-back's done line")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("annotation")
    parser.add_argument("--design", default="sheema_rst")
    args = parser.parse_args()
    spef, annotation = Path(args.spef), Path(args.annotation)
    for path in (spef, annotation):
        if not path.is_file():
            fail(f"missing {path}")
    nets = check_spef(spef, args.design)
    found = check_annotation(annotation)
    unloaded = found.pop("without a load")
    if any(found.values()):
        fail(f"{spef} read back with {found['unannotated']} unannotated and {found['partially unannotated']} "
             f"partially annotated drivers (see {annotation})")
    print(f"{CHECK}: PASS, {spef} parses ({nets} nets) and reads back with every loaded net annotated "
          f"({unloaded} drivers without a load have no parasitics)")


if __name__ == "__main__":
    main()
