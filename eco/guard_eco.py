import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print(f"guard_eco: FAIL {message}", flush=True)
    sys.exit(1)


def need(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def say(message):
    print(f"guard_eco: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


started = time.time()
in_odb = need("IN_ODB")
in_spef = os.environ.get("IN_SPEF") or os.path.splitext(in_odb)[0] + ".spef"
in_def = os.environ.get("IN_DEF") or os.path.splitext(in_odb)[0] + ".def"
out_odb = need("OUT_ODB")
out_def = need("OUT_DEF")
out_gds = need("OUT_GDS")
out_spef = need("OUT_SPEF")
report_dir = need("REPORT_DIR")
sdc_file = need("SDC_FILE")
threads = int(os.environ.get("THREADS", "8"))
variant = os.environ.get("GUARD_VARIANT", "nand4")
for path in (in_odb, in_spef, in_def, sdc_file):
    if not os.path.isfile(path):
        fail(f"{path} not found")
if variant not in ("nand4", "and4"):
    fail(f"unknown GUARD_VARIANT {variant}, expected nand4 or and4")
os.makedirs(report_dir, exist_ok=True)
placed_odb = os.path.splitext(out_odb)[0] + "_placed.odb"
routed_odb = os.path.splitext(out_odb)[0] + "_routed.odb"
fallback_note = f"{report_dir}/guard_fallback.txt"
if variant == "nand4" and os.path.exists(fallback_note):
    os.remove(fallback_note)
elif variant == "and4" and os.path.exists(fallback_note):
    say(open(fallback_note).read().strip())
for path in (placed_odb, routed_odb, out_odb, out_def, out_gds, out_spef):
    if os.path.exists(path):
        os.remove(path)

# timing sessions
# Each corner is timed in a session of its own, with that corner's libraries only, the SPEF read ahead of the
# SDC (the port budgets take their reference register from the extracted clock), as sign-off does.
timing_commands = r"""
source flow/settings.tcl
suppress_message STA 1212
read_db $::env(TIMING_ODB)
foreach lib [concat [dict get $cell_libs $::env(TIMING_LIBS)] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set check $::env(TIMING_CHECK)
puts "timing worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $check]]]"
puts "timing tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]"
foreach pin $::env(TIMING_PINS) {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $check]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts "timing pin $pin [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  } else {
    puts "timing pin $pin none -"
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(TIMING_ELECTRICAL)
"""


def start_timing(odb_path, spef_path, corner, pins, tag):
    libs, check = {"slow": ("SS", "max"), "fast": ("FF", "min")}[corner]
    log_path = f"{report_dir}/guard_timing_{tag}_{corner}.log"
    session_env = dict(os.environ, TIMING_ODB=odb_path, TIMING_SPEF=spef_path, TIMING_LIBS=libs,
                       TIMING_CHECK=check, TIMING_PINS=" ".join("{" + pin + "}" for pin in pins),
                       TIMING_ELECTRICAL=f"{report_dir}/guard_electrical_{tag}_{corner}.txt")
    log = open(log_path, "w")
    process = subprocess.Popen(["openroad", "-no_splash", "-threads", "1", "-exit"], stdin=subprocess.PIPE,
                               stdout=log, stderr=subprocess.STDOUT, env=session_env, text=True)
    process.stdin.write(timing_commands)
    process.stdin.close()
    return process, log, log_path


def finish_timing(session, pins):
    process, log, log_path = session
    process.wait()
    log.close()
    text = open(log_path).read()
    if process.returncode:
        fail(f"timing session failed, see {log_path}")
    found = {"pins": {}}
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("timing worst "):
            found["worst"] = float(fields[2])
        elif line.startswith("timing tns "):
            found["tns"] = float(fields[2])
        elif line.startswith("timing pin "):
            found["pins"][fields[2]] = (fields[3], fields[4])
    if "worst" not in found or "tns" not in found or set(pins) - set(found["pins"]):
        fail(f"timing incomplete in {log_path}")
    return found


# design and libraries
# A Tcl error inside evalTclString is printed and not raised, so every command runs under catch.
tech = Tech()
design = Design(tech)
design.evalTclString("proc guard_run {script} {if {[catch {uplevel #0 $script} message] == 1} "
                     "{return \"error: $message\"}; return \"ok: $message\"}")


def tcl(script):
    result = design.evalTclString("guard_run {" + script + "}")
    if not result.startswith("ok: "):
        fail(f"{script.strip().splitlines()[0]}: {result}")
    return result[4:]


tcl("source flow/settings.tcl")
tcl(f"set_thread_count {threads}")
tcl("suppress_message STA 1212")
design.readDb(in_odb)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
tcl("""
define_corners slow fast
foreach lib [concat [dict get $cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [dict get $cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
""")


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or design.isSequential(master)


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if len(outputs) != 1:
        fail(f"{inst.getName()} drives {len(outputs)} nets, expected one")
    return outputs[0]


def center(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# registers by name
# The permission field is bits 111:108 of the leaf entry.
register_patterns = {"empty": r"lookup\.check\.empty(\$_\w+_)?"}
for bit in range(4):
    register_patterns[f"permission{bit}"] = rf"engine\.tap_leaf_entry\[{108 + bit}\](\$_\w+_)?"
registers = {}
for key, pattern in register_patterns.items():
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, plain(inst.getName()))]
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}, expected one register")
    if not is_register(found[0]) or found[0].getMaster().isBlock():
        fail(f"{found[0].getName()} ({found[0].getMaster().getName()}) is not a flop")
    registers[key] = found[0]
    say(f"{key}: {plain(found[0].getName())} ({found[0].getMaster().getName()}) at "
        f"{found[0].getLocation()[0] / dbu:.3f} {found[0].getLocation()[1] / dbu:.3f}")

empty_pin = output_net(registers["empty"])
if empty_pin.getMTerm().getName() != "QN":
    fail(f"the empty flag is read from {empty_pin.getMTerm().getName()}, expected QN (the inverted flag)")
empty_net = empty_pin.getNet()
permission_pins = []
for bit in range(4):
    pin = output_net(registers[f"permission{bit}"])
    if pin.getMTerm().getName() != "QN":
        fail(f"permission bit {bit} is read from {pin.getMTerm().getName()}, expected QN")
    permission_pins.append(pin)

# loads of the empty flag
# The scan input of the next chain flop stays on the flag's own net, and every other load moves to the new gate.
if empty_net.getBTerms():
    fail(f"{empty_net.getName()} reaches a port")
scan_loads = []
functional_loads = []
for iterm in empty_net.getITerms():
    if iterm == empty_pin:
        continue
    if iterm.getMTerm().getName() == "SI" and is_register(iterm.getInst()):
        scan_loads.append(iterm)
    else:
        functional_loads.append(iterm)
if not functional_loads:
    fail(f"{empty_net.getName()} has no functional load")
say(f"empty flag net {empty_net.getName()}: functional loads "
    + ", ".join(f"{plain(i.getInst().getName())}/{i.getMTerm().getName()}" for i in functional_loads)
    + "; scan loads "
    + ", ".join(f"{plain(i.getInst().getName())}/{i.getMTerm().getName()}" for i in scan_loads))

# fan-out of the empty flag
# Every functional load must reach only the result registers through combinational cells, or the new term would
# change logic outside the leaf check.
result_pattern = r"lookup\.queue\.push_data\[\d+\](\$_\w+_)?"
visited = set()
reached = set()
frontier = [iterm.getInst() for iterm in functional_loads]
while frontier:
    inst = frontier.pop()
    if inst.getName() in visited:
        continue
    visited.add(inst.getName())
    if is_register(inst):
        reached.add(inst.getName())
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        if net.getBTerms():
            fail(f"the empty flag reaches port {net.getBTerms()[0].getName()} through {plain(inst.getName())}")
        for load in net.getITerms():
            if load.isInputSignal():
                frontier.append(load.getInst())
others = sorted(plain(name) for name in reached if not re.fullmatch(result_pattern, plain(name)))
if others:
    fail(f"the empty flag reaches {len(others)} registers besides the result register: {', '.join(others[:10])}")
if not reached:
    fail("the empty flag reaches no register")
say(f"the empty flag reaches {len(reached)} result registers through {len(visited) - len(reached)} "
    f"combinational cells, and no other register")

# timing before the change
watched = [f"{plain(registers[key].getName())}/QN" for key in register_patterns]
before_sessions = {corner: start_timing(in_odb, in_spef, corner, watched, "before") for corner in ("slow", "fast")}

# new gates
# ok = !empty and some permission bit set. The registers give the inverted bits, so a NAND4 of them is high
# when some bit is set. The three-cell form uses allowed cells only and serves when the NAND4 cannot be routed.
# A cell never shares its name with a net, because SPEF names a net's inner nodes NET:INDEX and a reader takes
# such a node for a pin of the cell of that name.
permission_nets = {pin: permission_pins[bit].getNet() for bit, pin in enumerate("ABCD")}
if variant == "nand4":
    gates = [
        ("guard_permission_nand", "NAND4xp75_ASAP7_75t_L", permission_nets, "guard_permitted"),
        ("guard_enable_and", "AND2x2_ASAP7_75t_L", {"A": empty_net, "B": "guard_permitted"}, "guard_hit_enable"),
    ]
else:
    gates = [
        ("guard_permission_and", "AND4x1_ASAP7_75t_L", permission_nets, "guard_no_permission"),
        ("guard_permission_inverter", "INVx1_ASAP7_75t_L", {"A": "guard_no_permission"}, "guard_permitted"),
        ("guard_enable_and", "AND2x2_ASAP7_75t_L", {"A": empty_net, "B": "guard_permitted"}, "guard_hit_enable"),
    ]
larger_sizes = {"AND2x2_ASAP7_75t_L": ["AND2x4_ASAP7_75t_L", "AND2x6_ASAP7_75t_L"],
                "AND4x1_ASAP7_75t_L": ["AND4x2_ASAP7_75t_L"],
                "INVx1_ASAP7_75t_L": ["INVx2_ASAP7_75t_L", "INVx3_ASAP7_75t_L"]}
for name, master_name, inputs, output in gates:
    if block.findInst(name) is not None or block.findNet(output) is not None:
        fail(f"{name} or {output} already exists in {in_odb}")
    if db.findMaster(master_name) is None:
        fail(f"no master {master_name}")

# placement record before the change
original = {}
for inst in block.getInsts():
    original[inst.getName()] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())

# sites by row
# Cells may go only where fill stands. Every other cell, taps included, blocks its sites.
rows = [row for row in block.getRows()]
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()
bands = {}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for band in range(box.yMin() // row_height, (box.yMax() - 1) // row_height + 1):
        bands.setdefault(band, []).append(inst)


def is_fill(inst):
    return re.match(r"^(FILLER|DECAP)", inst.getMaster().getName()) is not None


freed = []


def place_gate(inst, target):
    width = inst.getMaster().getWidth()
    best = None
    for row in rows:
        box = row.getBBox()
        distance_y = abs((box.yMin() + box.yMax()) // 2 - target[1])
        if distance_y > 40 * dbu or box.xMax() - box.xMin() < width:
            continue
        blocked = []
        for other in bands.get(box.yMin() // row_height, []):
            if other == inst or is_fill(other):
                continue
            other_box = other.getBBox()
            if other_box.yMax() > box.yMin() and other_box.yMin() < box.yMax() and \
                    other_box.xMax() > box.xMin() and other_box.xMin() < box.xMax():
                blocked.append((other_box.xMin(), other_box.xMax()))
        blocked.sort()
        start = box.xMin()
        gaps = []
        for low, high in blocked + [(box.xMax(), box.xMax())]:
            low = min(low, box.xMax())
            if low - start >= width:
                gaps.append((start, low))
            start = max(start, high)
        for low, high in gaps:
            first = box.xMin() + -(-(low - box.xMin()) // site_width) * site_width
            last = box.xMin() + (high - width - box.xMin()) // site_width * site_width
            if last < first:
                continue
            x = box.xMin() + round((target[0] - width // 2 - box.xMin()) / site_width) * site_width
            x = min(max(x, first), last)
            distance = abs(x + width // 2 - target[0]) + distance_y
            key = (distance, box.yMin(), x)
            if best is None or key < best[0]:
                best = (key, row, x)
    if best is None:
        fail(f"no free site within 40 um of {target[0] / dbu:.3f} {target[1] / dbu:.3f} for {inst.getName()}")
    _, row, x = best
    y = row.getBBox().yMin()
    inst.setOrient(row.getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        fail(f"{inst.getName()} placed at {box.xMin()} {box.yMin()}, expected {x} {y}")
    band = y // row_height
    for other in list(bands.get(band, [])):
        other_box = other.getBBox()
        if other != inst and is_fill(other) and other_box.xMax() > x and other_box.xMin() < x + width:
            freed.append((y, other_box.xMin(), other_box.xMax(), other.getMaster().getName(), other.getName()))
            bands[band].remove(other)
            odb.dbInst_destroy(other)
    if inst not in bands.setdefault(band, []):
        bands[band].append(inst)
    return x, y


def median(values):
    values = sorted(values)
    return values[len(values) // 2] if len(values) % 2 else (values[len(values) // 2 - 1] + values[len(values) // 2]) // 2


# incremental global route
# The router records every net changed from here on and routes only those at the end.
tcl("global_route -start_incremental")

# cells and nets
new_insts = {}
new_nets = {}
for name, master_name, inputs, output in gates:
    inst = odb.dbInst_create(block, db.findMaster(master_name), name)
    new_insts[name] = inst
    net = odb.dbNet_create(block, output)
    new_nets[output] = net
    inst.findITerm("Y").connect(net)
    for pin, source in inputs.items():
        inst.findITerm(pin).connect(new_nets[source] if isinstance(source, str) else source)
for load in functional_loads:
    load.disconnect()
    load.connect(new_nets[gates[-1][3]])
touched = [empty_net] + [pin.getNet() for pin in permission_pins] + list(new_nets.values())


# Each cell goes to the free site nearest the median of the points that it joins: every pin of a new net, and
# of an existing net only its pin nearest to the cell's pins, since the new branch starts there. Pins of gates not
# yet placed are left out.
def place_all():
    placed = set()
    for name, master_name, inputs, output in gates:
        inst = new_insts[name]
        pins_by_net = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            pins_by_net.append((net, [center(other) for other in net.getITerms() if other.getInst() != inst and (
                other.getInst().getName() not in new_insts or other.getInst().getName() in placed)]))
        every = [point for _, points in pins_by_net for point in points]
        new_points = [point for net, points in pins_by_net if net.getName() in new_nets for point in points]
        anchor = new_points or every
        anchor = (sum(p[0] for p in anchor) // len(anchor), sum(p[1] for p in anchor) // len(anchor))
        points = list(new_points)
        for net, net_points in pins_by_net:
            if net.getName() not in new_nets and net_points:
                points.append(min(net_points, key=lambda p: abs(p[0] - anchor[0]) + abs(p[1] - anchor[1])))
        target = (median([p[0] for p in points]), median([p[1] for p in points]))
        x, y = place_gate(inst, target)
        placed.add(name)
        say(f"{name} ({inst.getMaster().getName()}) placed at {x / dbu:.3f} {y / dbu:.3f} {inst.getOrient()}, "
            f"target {target[0] / dbu:.3f} {target[1] / dbu:.3f}")


place_all()

# electrical check and sizing of the new cells
# The new nets are judged on placement parasitics. A new cell whose output misses a slew, capacitance or fanout
# limit, or whose paths fall below the repair margins (10 ps setup at SS, 8 ps hold at FF), takes the next size.
tcl(f"""
set ::clock_tree_built 1
read_sdc {sdc_file}
source $rc_tcl
""")


def new_cell_misses():
    tcl("estimate_parasitics -placement")
    misses = []
    for name, master_name, inputs, output in gates:
        report = tcl(f"""
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets {output}]
sta::redirect_string_end
""")
        if "VIOLATED" in report:
            misses.append((name, "electrical"))
        for check, margin in (("max", 10.0), ("min", 8.0)):
            slack = float(tcl(
                f"get_property [lindex [find_timing_paths -through [get_pins {name}/Y] -path_delay {check}] 0] slack"))
            say(f"{name}/Y {'setup' if check == 'max' else 'hold'} slack {slack:.1f} ps on placement parasitics")
            if slack < margin:
                misses.append((name, check))
    return misses


sized = []
while True:
    misses = new_cell_misses()
    if not misses:
        break
    name = misses[0][0]
    inst = new_insts[name]
    ladder = larger_sizes.get(inst.getMaster().getName(), [])
    if misses[0][1] == "min" or not ladder:
        fail(f"{name} misses {misses[0][1]} and no larger size helps")
    inst.swapMaster(db.findMaster(ladder[0]))
    sized.append(f"{name} to {ladder[0]} ({misses[0][1]})")
    say(f"{name} sized to {ladder[0]} for {misses[0][1]}")
    place_all()
if not sized:
    say("the new nets need no repair")

# wiring of the changed nets
for net in touched:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl(f"global_route -end_incremental -congestion_report_file {report_dir}/guard_congestion.rpt")

# fill and supplies
tcl("filler_placement $fill_cells")
tcl("global_connect")
for inst in new_insts.values():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} has no supply")
tcl("check_placement -verbose")
say("check_placement: no violation")

# placement against the input
# Only fill may go, and only the new cells and fill inside the freed spans may come. No other cell moves. The
# filler placer names a cell by its row and site, so a new fill cell can take the name of a removed one.
destroyed = {entry[4] for entry in freed}
gone = [name for name in original if name not in destroyed and block.findInst(name) is None]
if gone:
    fail(f"cells other than fill were removed: {', '.join(gone[:10])}")
spans = []
for y, low, high, _, _ in sorted(freed):
    if spans and spans[-1][0] == y and spans[-1][2] >= low:
        spans[-1][2] = max(spans[-1][2], high)
    else:
        spans.append([y, low, high])
moved = []
added_fill = []
for inst in block.getInsts():
    name = inst.getName()
    place = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
    if name in original and name not in destroyed:
        if original[name] != place:
            moved.append(name)
    elif name not in new_insts:
        if not is_fill(inst):
            fail(f"unexpected new cell {name} ({place[0]})")
        box = inst.getBBox()
        if not any(y == box.yMin() and low <= box.xMin() and box.xMax() <= high for y, low, high in spans):
            fail(f"fill {name} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} lies outside the freed sites")
        added_fill.append(inst)
if moved:
    fail(f"{len(moved)} cells moved: {', '.join(moved[:10])}")
say(f"cells added {len(new_insts)}: " + ", ".join(f"{name} ({inst.getMaster().getName()})"
                                                 for name, inst in new_insts.items()))
say(f"fill removed {len(freed)}: " + ", ".join(f"{name} ({master}) at {low / dbu:.3f}-{high / dbu:.3f} {y / dbu:.3f}"
                                               for y, low, high, master, name in freed))
say(f"fill added {len(added_fill)}: " + ", ".join(f"{i.getMaster().getName()} at {i.getLocation()[0] / dbu:.3f} "
                                                  f"{i.getLocation()[1] / dbu:.3f}" for i in added_fill))
say("nets rerouted: " + ", ".join(plain(net.getName()) for net in touched))

# detailed route
# The router runs in a session of its own on the written database. A pin left without an access point stops it
# with DRT-1231, and the nets of that pin's cell then lose their wiring too, at most three times.
drc_report = f"{report_dir}/guard_drc.rpt"
route_prefix = ["taskset", "-c", os.environ["ROUTE_CPUS"]] if os.environ.get("ROUTE_CPUS") else []
extra_nets = []
reason = None
for attempt in range(1, 4):
    design.writeDb(placed_odb)
    for path in (routed_odb, drc_report):
        if os.path.exists(path):
            os.remove(path)
    route_log = f"{report_dir}/guard_route_{attempt}.log"
    route_start = time.time()
    with open(route_log, "w") as log:
        result = subprocess.run(route_prefix + ["openroad", "-no_splash", "-exit", "flow/eco_route.tcl"],
                                stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, IN_ODB=placed_odb, OUT_ODB=routed_odb, DRC_REPORT=drc_report))
    say(f"detailed route attempt {attempt}: exit {result.returncode}, {time.time() - route_start:.0f} s")
    if result.returncode == 0 and os.path.exists(routed_odb):
        break
    blocked = re.search(r"Pin (\S+)/[^/ ]+ does not have access point", open(route_log).read())
    if attempt == 3 or blocked is None:
        reason = f"detailed routing failed in attempt {attempt}, see {route_log}"
        break
    inst = block.findInst(blocked.group(1)) or block.findInst(plain(blocked.group(1)))
    if inst is None:
        fail(f"no instance {blocked.group(1)} in the database")
    say(f"no access point on {plain(inst.getName())}, its nets are routed again")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "SIGNAL" and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            extra_nets.append(plain(net.getName()))
if reason is None:
    if not os.path.exists(drc_report):
        fail(f"the router wrote no {drc_report}")
    violations = len(re.findall(r"^violation type", open(drc_report).read(), re.M))
    say(f"router violations {violations}")
    if violations:
        reason = f"detailed routing left {violations} violations, listed in {drc_report}"
if reason is not None:
    # The three-cell form is tried once when the NAND4 does not route clean.
    if variant == "nand4" and "GUARD_VARIANT" not in os.environ:
        say(f"{reason}; the change is made again with AND4x1, INVx1 and AND2x2")
        with open(fallback_note, "w") as note:
            note.write(f"NAND4xp75 form not routed clean: {reason}\n")
        result = subprocess.run(["openroad", "-python", "-exit", "-threads", str(threads), sys.argv[0]],
                                env=dict(os.environ, GUARD_VARIANT="and4"))
        sys.exit(result.returncode)
    fail(reason)
if extra_nets:
    say("nets rerouted for pin access: " + ", ".join(extra_nets))

# finish
finish_log = f"{report_dir}/guard_finish.log"
finish_start = time.time()
with open(finish_log, "w") as log:
    result = subprocess.run(["openroad", "-no_splash", "-exit", "flow/finish.tcl"], stdout=log, stderr=subprocess.STDOUT,
                            env=dict(os.environ, IN_ODB=routed_odb, OUT_ODB=out_odb, OUT_DEF=out_def, OUT_GDS=out_gds,
                                     OUT_SPEF=out_spef, REPORT_DIR=report_dir, SDC_FILE=sdc_file,
                                     QT_QPA_PLATFORM="offscreen"))
say(f"finish: exit {result.returncode}, {time.time() - finish_start:.0f} s")
if result.returncode or not all(os.path.exists(path) for path in (out_odb, out_def, out_gds, out_spef)):
    fail(f"the finish failed, see {finish_log}")

# layout against the input, from the DEF files
def def_sections(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1]
                (components if section == "components" else nets)[current] = []
            (components if section == "components" else nets)[current].append(stripped)
    return components, nets


def wire_length(lines):
    length = 0
    text = " ".join(lines)
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return length / dbu


def routing(lines):
    text = " ".join(lines)
    index = text.find("+ ROUTED")
    return sorted(re.split(r"\bNEW\b", text[index:])) if index >= 0 else []


def is_fill_component(lines):
    return re.match(r"- \S+ (FILLER|DECAP)", lines[0]) is not None


components_before, nets_before = def_sections(in_def)
components_after, nets_after = def_sections(out_def)
moved = [name for name in components_before if name in components_after
         and components_before[name] != components_after[name] and not is_fill_component(components_before[name])]
gone = [name for name in components_before if name not in components_after
        and not is_fill_component(components_before[name])]
came = [name for name in components_after if name not in components_before
        and not is_fill_component(components_after[name]) and name not in new_insts]
if moved or gone or came:
    fail(f"{out_def} against {in_def}: cells moved {moved[:5]}, removed {gone[:5]}, added {came[:5]}")
say(f"{out_def}: no cell moved, {len(components_before)} components before and {len(components_after)} after")
changed_nets = [name for name in sorted(set(nets_before) | set(nets_after))
                if routing(nets_before.get(name, [])) != routing(nets_after.get(name, []))]
with open(f"{report_dir}/guard_wires.txt", "w") as table:
    table.write(f"{'net':40} {'before_um':>10} {'after_um':>10}\n")
    for name in changed_nets:
        table.write(f"{plain(name):40} {wire_length(nets_before.get(name, [])):10.2f} "
                    f"{wire_length(nets_after.get(name, [])):10.2f}\n")
say(f"nets whose wiring differs from the input: {len(changed_nets)}, listed in {report_dir}/guard_wires.txt")
for name in changed_nets:
    say(f"  {plain(name)}: {wire_length(nets_before.get(name, [])):.2f} um to {wire_length(nets_after.get(name, [])):.2f} um")

# timing after the change
new_pins = [f"{name}/Y" for name in new_insts]
after_sessions = {corner: start_timing(out_odb, out_spef, corner, watched + new_pins, "after")
                  for corner in ("slow", "fast")}
before = {corner: finish_timing(session, watched) for corner, session in before_sessions.items()}
after = {corner: finish_timing(session, watched + new_pins) for corner, session in after_sessions.items()}
lines = [f"{'':52} {'setup SS before':>16} {'setup SS after':>15} {'hold FF before':>15} {'hold FF after':>14}",
         f"{'worst slack (ps)':52} {before['slow']['worst']:16.1f} {after['slow']['worst']:15.1f} "
         f"{before['fast']['worst']:15.1f} {after['fast']['worst']:14.1f}",
         f"{'total negative slack (ps)':52} {before['slow']['tns']:16.1f} {after['slow']['tns']:15.1f} "
         f"{before['fast']['tns']:15.1f} {after['fast']['tns']:14.1f}"]
for pin in watched + new_pins:
    values = [before["slow"]["pins"].get(pin, ("-",))[0], after["slow"]["pins"][pin][0],
              before["fast"]["pins"].get(pin, ("-",))[0], after["fast"]["pins"][pin][0]]
    lines.append(f"{'through ' + pin:52} {values[0]:>16} {values[1]:>15} {values[2]:>15} {values[3]:>14}")
with open(f"{report_dir}/guard_timing.txt", "w") as table:
    table.write("\n".join(lines) + "\n")
for line in lines:
    say(line)

# new nets after routing
for corner in ("slow", "fast"):
    unread = re.findall(r"STA-1652.*", open(f"{report_dir}/guard_timing_after_{corner}.log").read())
    if unread:
        fail(f"{len(unread)} SPEF nodes of {out_spef} not found at {corner}, the first: {unread[0]}")
watched_names = [plain(registers[key].getName()) for key in register_patterns] + list(new_insts)
for corner in ("slow", "fast"):
    text = open(f"{report_dir}/guard_electrical_after_{corner}.txt").read()
    hits = [line for line in text.splitlines() if any(name in line for name in watched_names)]
    if hits:
        fail(f"slew, capacitance or fanout missed at {corner} on the changed nets: {hits[0]}")
    limit = "setup" if corner == "slow" else "hold"
    for pin in new_pins:
        slack = after[corner]["pins"][pin][0]
        if slack == "none" or float(slack) < 0:
            fail(f"{limit} through {pin} at {corner} is {slack} ps")
say("changed nets meet slew, capacitance and fanout at both corners, and the paths through the new cells meet "
    "setup at SS and hold at FF")
say(f"done in {time.time() - started:.0f} s")
