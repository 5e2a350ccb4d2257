import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 5.0
HALO = 2.16
ROW_MIN = 14.0
TOP_LAYER = "M7"

ORDER = ["l1_ram", "l2_ram_0", "l2_ram_1", "l3_ram_a0", "l3_ram_b0", "l3_ram_a1", "l3_ram_b1"] + \
    [f"leaf_ram_{index}" for index in range(12)]
PINS_EAST = {"l2_ram_0", "l3_ram_a0", "l3_ram_a1"} | {f"leaf_ram_{index}" for index in range(0, 12, 2)}
CHAINS = {index: "clk" for index in range(8)} | {8: "ring_clk"}
ASYNC_PORTS = {"rst_n", "ring_rst_n"}

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


def need(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: missing {path}")
    return path


def components(name):
    return [re.sub(r"\[(\d+)\]$", r"_\1", re.sub(r"\$.*", "", part)) for part in re.split(r"[./\\]", name)]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, need(path))
    return database


def setting(name):
    return settings.evalTclString(f"return ${name}")


def pins_west_in_r0(master):
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                sides.add("west" if box.xMin() == 0 else "east" if box.xMax() == master.getWidth() else "inside")
    if sides not in ({"west"}, {"east"}):
        sys.exit(f"check_floorplan: {master.getName()} has signal pins on {sorted(sides)}")
    return sides == {"west"}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def traced(net, stop):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if stop(inst):
            return ("inst", inst)
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return ("inst", inst)
        net = inputs[0].getNet()
    return None


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def clock_of(inst):
    root = traced(inst.findITerm("CLK").getNet(), lambda other: False)
    return root[1] if root and root[0] == "port" else None


if len(sys.argv) not in (2, 3):
    sys.exit("usage: openroad -python flow/check_floorplan.py PNR_DIR [PLACED_ODB]")
pnr_dir = sys.argv[1]
placed_odb = sys.argv[2] if len(sys.argv) == 3 else os.path.join(pnr_dir, "6_place.odb")
chains_file = need(os.path.join(pnr_dir, "reports", "chains.txt"))
flow_tech = Tech()
settings = Design(flow_tech)
settings.evalTclString(f"source {need('flow/settings.tcl')}")

# utilization at the floorplan, after scan replacement
block = load(os.path.join(pnr_dir, "2_scan.odb")).getChip().getBlock()
core = block.getCoreArea()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * area / (core.dx() * core.dy())
check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{utilization:.2f} % against {UTILIZATION} %")
check("outline", abs(core.dx() / core.dy() - ASPECT) <= 0.1, f"core aspect {core.dx() / core.dy():.2f}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
for name, box in (("die_area", die), ("core_area", core)):
    fixed = [round(float(value) * dbu) for value in settings.evalTclString(f"return ${name}").split()]
    found = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    check(f"{name} fixed", found == fixed, f"{[value / dbu for value in found]} against {[value / dbu for value in fixed]}")

database = load(placed_odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# macros, order and orientation
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        names = [name for name in ORDER if name in components(inst.getName())]
        check(f"macro {inst.getName()}", len(names) == 1, "matches no planned macro")
        if names:
            macros[names[0]] = inst
check("macro count", sorted(macros) == sorted(ORDER), f"found {sorted(macros)}")
placed_order = [name for name, inst in sorted(macros.items(), key=lambda item: item[1].getBBox().xMin())]
check("macro order", placed_order == ORDER, " ".join(placed_order))
grid = tech.getManufacturingGrid()
for name, inst in macros.items():
    box = inst.getBBox()
    west = pins_west_in_r0(inst.getMaster())
    faces_east = (inst.getOrient() in ("R0", "MX")) != west
    check(f"{name} orientation", faces_east == (name in PINS_EAST),
          f"{inst.getOrient()} puts the pins {'east' if faces_east else 'west'}")
    check(f"{name} grid", box.xMin() % grid == 0 and box.yMin() % grid == 0 and box.yMin() % round(0.048 * dbu) == 0,
          f"origin {box.xMin() / dbu} {box.yMin() / dbu}")
    check(f"{name} inside", core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
          and box.yMax() <= core.yMax(), "outside the core")
    check(f"{name} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), inst.getPlacementStatus())
boxes = [inst.getBBox() for inst in macros.values()]
overlaps = [(a, b) for a in range(len(boxes)) for b in range(a + 1, len(boxes))
            if boxes[a].xMin() < boxes[b].xMax() and boxes[b].xMin() < boxes[a].xMax()
            and boxes[a].yMin() < boxes[b].yMax() and boxes[b].yMin() < boxes[a].yMax()]
check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

# keep-outs and taps
halo = round(HALO * dbu) - 1
taps = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == setting("tap_cell"):
        taps.setdefault(inst.getBBox().yMin(), []).append(inst.getBBox().xMin())
short_rows = []
untapped = []
rows_in_halo = []
for row in block.getRows():
    box = row.getBBox()
    if box.dx() < ROW_MIN * dbu:
        short_rows.append(row.getName())
    if not any(box.xMin() <= x < box.xMax() for x in taps.get(box.yMin(), [])):
        untapped.append(row.getName())
    for macro in boxes:
        if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
            rows_in_halo.append(row.getName())
check("rows under 14 um", not short_rows, f"{len(short_rows)} rows, first {short_rows[:1]}")
check("rows without a tap", not untapped, f"{len(untapped)} rows, first {untapped[:1]}")
check("rows in a macro halo", not rows_in_halo, f"{len(rows_in_halo)} rows, first {rows_in_halo[:1]}")
inside_halo = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and any(
    inst.getBBox().xMin() < macro.xMax() + halo and macro.xMin() - halo < inst.getBBox().xMax()
    and inst.getBBox().yMin() < macro.yMax() + halo and macro.yMin() - halo < inst.getBBox().yMax()
    for macro in boxes)]
check("cells in a macro halo", not inside_halo, f"{len(inside_halo)} cells, first {inside_halo[:1]}")

# pin sides
west_end = macros["l1_ram"].getBBox().xMax()
leaf_span = (macros["leaf_ram_0"].getBBox().xMin(), macros["leaf_ram_11"].getBBox().xMax())
engine_span = (macros["l2_ram_0"].getBBox().xMin(), macros["l3_ram_b1"].getBBox().xMax())
sides = [
    (r"lk_req_", "north", (core.xMin(), west_end)),
    (r"lk_rsp_", "north", leaf_span),
    (r"(upd_|ring_|scan_)", "south", engine_span),
    (r"(clk|rst_n)$", "west", None),
]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    rule = next((rule for rule in sides if re.match(rule[0], bterm.getName())), None)
    if rule is None:
        check(f"pin {bterm.getName()}", False, "belongs to no interface")
        continue
    pattern, edge, span = rule
    bpins = list(bterm.getBPins())
    if not bpins:
        check(f"pin {bterm.getName()}", False, "not placed")
        continue
    box = bpins[0].getBBox()
    on_edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
               "west": box.xMin() == die.xMin()}[edge]
    within = span is None or span[0] <= box.xMin() and box.xMax() <= span[1]
    check(f"pin {bterm.getName()}", on_edge and within,
          f"at {box.xMin() / dbu:.2f} {box.yMin() / dbu:.2f}, planned {edge}")

# scan chains
chains = {}
current = None
for line in open(chains_file):
    words = line.split()
    if words and words[0] == "chain":
        current = int(words[1])
        chains[current] = {"domain": words[3], "in": words[5], "out": words[7], "flops": []}
    elif words and current is not None:
        chains[current]["flops"].append(words[0])
check("chain count", sorted(chains) == sorted(CHAINS), f"chains {sorted(chains)}")
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
listed = [name for chain in chains.values() for name in chain["flops"]]
check("every scan flop on a chain", set(listed) == scan_flops and len(listed) == len(scan_flops),
      f"{len(scan_flops)} scan flops, {len(listed)} listed")
for index, chain in chains.items():
    domain = CHAINS.get(index)
    check(f"chain {index} domain", chain["domain"] == domain, f"{chain['domain']} against {domain}")
    # Repair may buffer the chain nets, so each link is traced back through buffers and inverters.
    expected = ("port", chain["in"])
    broken = []
    crossing = []
    for name in chain["flops"]:
        inst = block.findInst(name)
        if inst is None:
            broken.append(name)
            continue
        source = traced(inst.findITerm("SI").getNet(), is_flop)
        if source is None or source[0] != expected[0] or (source[1] != expected[1] and source[0] == "port") \
                or (source[0] == "inst" and source[1].getName() != expected[1]):
            broken.append(name)
        if clock_of(inst) != domain:
            crossing.append(name)
        expected = ("inst", name)
    scan_out = block.findBTerm(chain["out"])
    source = traced(scan_out.getNet(), is_flop) if scan_out is not None else None
    if source is None or source[0] != "inst" or source[1].getName() != expected[1]:
        broken.append(chain["out"])
    check(f"chain {index} connected", not broken, f"{len(broken)} breaks, first {broken[:1]}")
    check(f"chain {index} within {domain}", not crossing, f"{len(crossing)} flops elsewhere, first {crossing[:1]}")
    last = block.findInst(chain["flops"][-1]) if chain["flops"] else None
    first_stage = last is None or "stage1" in components(last.getName())
    if last is not None and not first_stage:
        source = traced(last.findITerm("D").getNet(), is_flop)
        if source and source[0] == "port":
            first_stage = source[1] in ASYNC_PORTS
        elif source and is_flop(source[1]):
            first_stage = clock_of(source[1]) != domain
    check(f"chain {index} end", not first_stage, "ends on a synchronizer's first stage")
# scan_en reaches the flops through the buffer tree that placement builds, so buffers are walked back to the port
is_not_buffer = lambda inst: not inst.getMaster().getName().startswith("BUF")
loose = [name for name in scan_flops
         if traced(block.findInst(name).findITerm("SE").getNet(), is_not_buffer) != ("port", "scan_en")]
check("scan enable", not loose, f"{len(loose)} flops off scan_en, first {loose[:1]}")

# supply pins
unpowered = [inst.getName() for inst in block.getInsts() for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
check("supplies", not unpowered, f"{len(unpowered)} supply pins open, first {unpowered[:1]}")

# routing layers
top = tech.findLayer(TOP_LAYER)
above = [layer.getName() for layer in tech.getLayers()
         if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top.getRoutingLevel()]
check("technology layers", not above, f"routing layers above {TOP_LAYER}: {above}")
check("flow routing layers", setting("max_routing_layer") == TOP_LAYER
      and tech.findLayer(setting("min_routing_layer")).getRoutingLevel() >= 1,
      f"{setting('min_routing_layer')} to {setting('max_routing_layer')}")
check("reduced technology LEF", not re.search(r"^LAYER\s+(M8|M9|V7|V8)\b",
                                              open(need(setting("tech_lef"))).read(), re.M),
      "the technology LEF still holds M8, M9, V7 or V8")
high_shapes = [net.getName() for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
               if not box.isVia() and box.getTechLayer().getRoutingLevel() > top.getRoutingLevel()]
check("supply shapes", not high_shapes, f"straps above {TOP_LAYER} on {high_shapes[:1]}")

print(f"check_floorplan: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
