"""Liberty timing models of the hand-off views against flat timing.

  python3 flow/views_lib.py calibrate RAW.lib FLAT.tsv SDC OUT.lib
  python3 flow/views_lib.py check LIB FLAT.tsv SDC --corner CORNER --insertion INSERTION --report REPORT
    [--tolerance PS]

FLAT.tsv is written by views_flat_ports (flow/views_flat.tcl) in a session that loads one corner. write_timing_model
leaves the derates of the constraints out of every arc, which made the models 30 ps (SS) too optimistic in setup and
hold against flat timing. calibrate therefore sets each setup and hold value of the written model to the flat one
and scales each clock to output table by the ratio of flat to model delay at the constraints' output load; the
transition tables and the clock tree paths stay as written. check reads a model and fails unless every setup and
hold at the input ports and every clock to output at the output ports (at the output load) lies within the
tolerance of flat timing, with the same ports and arcs on both sides. Both fail on a missing file, on a line of the
Liberty that they do not parse and on a missing section.
"""
import argparse
import re
import sys
from pathlib import Path

CHECK = "views-lib"
DESIGN = "sheema_rst"
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
IGNORED_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
# write_timing_model writes the supplies as plain input pins without arcs; the timer has no such ports.
SUPPLIES = {"VDD", "VSS"}


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path)


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attrs = {}
        self.lines = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, where):
        if name not in self.attrs:
            fail(f"{where}: {self.kind}({self.args}) at line {self.line} has no {name}")
        return self.attrs[name]


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def parse(path):
    """The Liberty as a tree of groups; every line must be a group head, a group end, an attribute or blank."""
    lines = path.read_text().split("\n")
    root = Group("file", "", 0)
    stack = [root]
    number = 0
    while number < len(lines):
        start = number
        line = lines[number]
        while line.rstrip().endswith("\\") and number + 1 < len(lines):
            number += 1
            line = line.rstrip()[:-1] + lines[number]
        number += 1
        text = re.sub(r"/\*.*?\*/", "", line).strip()
        if not text:
            continue
        match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", text)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), start + 1)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if text == "}":
            if len(stack) == 1:
                fail(f"{path}:{start + 1}: a closing brace without a group")
            stack.pop()
            continue
        match = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", text)
        if not match:
            match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
        if not match:
            fail(f"{path}:{start + 1}: unparsed line: {text[:100]}")
        if len(stack) == 1:
            fail(f"{path}:{start + 1}: attribute outside the library")
        stack[-1].attrs[match.group(1)] = match.group(2)
        stack[-1].lines[match.group(1)] = start
    if len(stack) != 1:
        fail(f"{path} ends inside {stack[-1].kind}({stack[-1].args}) of line {stack[-1].line}")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        fail(f"{path} must hold one library group and nothing else")
    return lines, libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in unquote(text).replace('"', "").split(",")]
    except ValueError:
        fail(f"{where}: not a list of numbers: {text[:80]}")


def model(path):
    """Ports with their direction and arcs {(port, kind, clock, transition): (value or table, line)}."""
    lines, library = parse(path)
    where = str(path)
    if unquote(library.attr("time_unit", where)) != "1ps":
        fail(f"{where}: time_unit is {library.attrs['time_unit']}, expected 1ps")
    if library.attr("capacitive_load_unit", where).replace(" ", "") != "1,fF":
        fail(f"{where}: capacitive_load_unit is {library.attrs['capacitive_load_unit']}, expected 1,fF")
    cells = [cell for cell in library.children("cell") if cell.args == DESIGN]
    if len(cells) != 1:
        fail(f"{where}: expected one cell {DESIGN}, found {len(cells)}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
        elif group.kind not in ("pg_pin", "leakage_power"):
            fail(f"{where}:{group.line}: unexpected group {group.kind} in the cell")
    if not pins:
        fail(f"{where}: cell {DESIGN} has no pin")
    ports = {}
    arcs = {}
    for pin in pins:
        ports[pin.args] = pin.attr("direction", where)
        for timing in pin.children("timing"):
            kind = timing.attr("timing_type", where)
            if kind in IGNORED_TYPES:
                continue
            if kind not in KINDS:
                fail(f"{where}:{timing.line}: timing_type {kind} of pin {pin.args} is not one the check knows")
            clock = unquote(timing.attr("related_pin", where))
            for transition in ("rise", "fall"):
                if KINDS[kind] == "clock_to_output":
                    tables = timing.children(f"cell_{transition}")
                    if len(tables) != 1:
                        fail(f"{where}:{timing.line}: pin {pin.args} has {len(tables)} cell_{transition} tables")
                    table = tables[0]
                    index = numbers(table.attr("index_1", where), where)
                    values = numbers(table.attr("values", where), where)
                    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
                        fail(f"{where}:{table.line}: cell_{transition} of {pin.args} is not a one-dimensional table")
                    arcs[(pin.args, KINDS[kind], clock, transition)] = ((index, values), table.lines["values"])
                else:
                    tables = timing.children(f"{transition}_constraint")
                    if len(tables) != 1 or tables[0].args != "scalar":
                        fail(f"{where}:{timing.line}: pin {pin.args} needs one scalar {transition}_constraint")
                    values = numbers(tables[0].attr("values", where), where)
                    if len(values) != 1:
                        fail(f"{where}:{tables[0].line}: {transition}_constraint of {pin.args} is not a scalar")
                    arcs[(pin.args, KINDS[kind], clock, transition)] = (values[0], tables[0].lines["values"])
    return lines, library, ports, arcs


def interpolate(table, load):
    index, values = table
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (load - x0) / (x1 - x0)


def flat_timing(path):
    ports = {}
    arcs = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line[:100]}")
        port, kind, clock, transition, value, endpoint = fields
        if kind == "port":
            ports[port] = transition
            continue
        if kind not in KINDS.values() or transition not in ("rise", "fall"):
            fail(f"{path}:{number}: unparsed line: {line[:100]}")
        try:
            arcs[(port, kind, clock, transition)] = (float(value), endpoint)
        except ValueError:
            fail(f"{path}:{number}: unparsed value {value}")
    if not ports or not arcs:
        fail(f"{path} holds no ports or no arcs")
    return ports, arcs


def output_load(sdc):
    loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", need(sdc).read_text(), re.M)
    if len(loads) != 1:
        fail(f"{sdc}: expected one 'set_load LOAD [all_outputs]', found {len(loads)}")
    return float(loads[0])


def same_arcs(model_arcs, flat_arcs, model_path, flat_path):
    only_model = sorted(set(model_arcs) - set(flat_arcs))
    only_flat = sorted(set(flat_arcs) - set(model_arcs))
    if only_model or only_flat:
        show = lambda keys: "; ".join(" ".join(key) for key in keys[:4]) or "none"
        fail(f"arcs in {model_path} only: {len(only_model)} ({show(only_model)}); in {flat_path} only: "
             f"{len(only_flat)} ({show(only_flat)})")


def calibrate(args):
    load = output_load(args.sdc)
    lines, library, ports, arcs = model(need(args.raw))
    flat_ports, flat_arcs = flat_timing(args.flat)
    same_arcs(arcs, flat_arcs, args.raw, args.flat)
    for key, (value, line) in arcs.items():
        flat = flat_arcs[key][0]
        if key[1] == "clock_to_output":
            index, values = value
            ratio = flat / interpolate(value, load)
            text = ",".join(f"{number * ratio:.5f}" for number in values)
        else:
            text = f"{flat:.5f}"
        lines[line] = re.sub(r'values\s*\(.*\)\s*;', f'values("{text}");', lines[line])
    comment = library.lines.get("comment")
    note = ("setup, hold and clock to output set to flat timing with the derates of the constraints "
            "(flow/views_lib.py calibrate); transitions and clock tree paths as write_timing_model gave them")
    if comment is None:
        fail(f"{args.raw}: the library has no comment attribute to take the calibration note")
    lines[comment] = re.sub(r":\s*.*;", f': "{note}";', lines[comment])
    Path(args.out).write_text("\n".join(lines))
    print(f"{CHECK}: calibrated {len(arcs)} arcs of {args.raw} to {args.flat}, output load {load:g} fF, "
          f"wrote {args.out}")


def check(args):
    load = output_load(args.sdc)
    lines, library, ports, arcs = model(need(args.lib))
    if library.args != f"{DESIGN}_{args.corner}":
        fail(f"{args.lib}: library {library.args}, expected {DESIGN}_{args.corner}")
    insertion = {}
    for number, line in enumerate(need(args.insertion).read_text().splitlines(), 1):
        match = re.fullmatch(r"(\S+)\t(-?[0-9.]+)", line)
        if not match:
            fail(f"{args.insertion}:{number}: unparsed line: {line[:100]}")
        insertion[match.group(1)] = float(match.group(2))
    if not insertion:
        fail(f"{args.insertion} names no clock")
    flat_ports, flat_arcs = flat_timing(args.flat)
    for supply in SUPPLIES:
        if supply not in ports or any(key[0] == supply for key in arcs):
            fail(f"{args.lib}: supply pin {supply} missing or with timing arcs")
        del ports[supply]
    if set(ports) != set(flat_ports):
        fail(f"ports differ: model only {sorted(set(ports) - set(flat_ports))[:5]}, "
             f"design only {sorted(set(flat_ports) - set(ports))[:5]}")
    wrong = [port for port in ports if ports[port] != flat_ports[port]]
    if wrong:
        fail(f"directions differ at {' '.join(sorted(wrong)[:5])}")
    same_arcs(arcs, flat_arcs, args.lib, args.flat)
    rows = []
    worst = {}
    over = []
    for key in sorted(arcs):
        value = arcs[key][0]
        model_ps = interpolate(value, load) if key[1] == "clock_to_output" else value
        flat_ps, endpoint = flat_arcs[key]
        difference = model_ps - flat_ps
        rows.append((*key, model_ps, flat_ps, difference, endpoint))
        group = (key[1], key[2])
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key[0], key[3])
        if abs(difference) > args.tolerance:
            over.append(key)
    report = [f"{CHECK}: {args.lib} against flat timing at {args.corner} ({args.flat})",
              f"constraints {args.sdc} without driving cells, ideal input slew, outputs at {load:g} fF, "
              f"tolerance {args.tolerance:g} ps", "",
              f"mean register clock arrival at {args.corner} ({args.insertion}, mean_clock_arrival with "
              f"{args.sdc} as signed off): "
              + (", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(insertion.items())) or "none"),
              "", "worst difference by arc and clock"]
    for (kind, clock), (difference, port, transition) in sorted(worst.items()):
        count = sum(1 for key in arcs if key[1] == kind and key[2] == clock)
        report.append(f"  {kind:16} {clock:9} {count:4d} arcs, worst {difference:+8.3f} ps at {port} {transition}")
    report += ["", f"{'port':22} {'arc':16} {'clock':9} {'edge':5} {'model_ps':>10} {'flat_ps':>10} {'diff_ps':>8}  "
               "register"]
    for port, kind, clock, transition, model_ps, flat_ps, difference, endpoint in rows:
        report.append(f"{port:22} {kind:16} {clock:9} {transition:5} {model_ps:10.3f} {flat_ps:10.3f} "
                      f"{difference:+8.3f}  {endpoint}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    largest = max(abs(row[6]) for row in rows)
    if over:
        fail(f"{len(over)} of {len(rows)} arcs of {args.lib} differ from flat timing at {args.corner} by more than "
             f"{args.tolerance:g} ps, largest {largest:.3f} ps, first {' '.join(over[0])} (report {args.report})")
    print(f"{CHECK}: PASS at {args.corner}, {len(rows)} arcs of {len(ports)} ports within {args.tolerance:g} ps of "
          f"flat timing, largest {largest:.3f} ps (report {args.report})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("calibrate")
    one.add_argument("raw")
    one.add_argument("flat")
    one.add_argument("sdc")
    one.add_argument("out")
    two = commands.add_parser("check")
    two.add_argument("lib")
    two.add_argument("flat")
    two.add_argument("sdc")
    two.add_argument("--corner", required=True)
    two.add_argument("--report", required=True)
    two.add_argument("--insertion", required=True, help="mean clock arrivals from views_insertion")
    two.add_argument("--tolerance", type=float, default=3.0)
    args = parser.parse_args()
    calibrate(args) if args.command == "calibrate" else check(args)


if __name__ == "__main__":
    main()
