import math
import os
import re
import sys
from collections import deque

from openroad import Design, Tech

HALO = 2.16
ROW_MIN = 14.0
SNAP_X = 0.054
SNAP_Y = 0.54
FANOUT_LIMIT = 24
CLOCK_PINS = {"CLK", "clk", "GCLK"}

CHANNELS = [
    ("west end", None, "l1_ram"),
    ("L2", "l2_ram_0", "l2_ram_1"),
    ("L3 low", "l3_ram_a0", "l3_ram_b0"),
    ("L3 high", "l3_ram_a1", "l3_ram_b1"),
] + [(f"leaf {i}", f"leaf_ram_{2 * i}", f"leaf_ram_{2 * i + 1}") for i in range(6)]

MACRO_ORDER = [macro for name, west, east in CHANNELS for macro in (west, east) if macro]

NORTH_WEST = ["lk_req_valid", "lk_req_ready", "lk_req_addr", "lk_req_tag"]
NORTH_LEAF = ["lk_rsp_valid", "lk_rsp_ready", "lk_rsp_tag", "lk_rsp_fault", "lk_rsp_node", "lk_rsp_addr",
              "lk_rsp_perm"]
SOUTH = ["upd_req_valid", "upd_req_ready", "upd_req_data", "upd_rsp_valid", "upd_rsp_ready", "upd_rsp_tag",
         "upd_rsp_status", "ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_ready", "ring_in_data",
         "ring_out_valid", "ring_out_ready", "ring_out_data", "scan_en", "scan_mode", "scan_in", "scan_out"]
WEST = ["clk", "rst_n"]


def env(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"floorplan: {name} is not set")
    return value


def tcl(design, command):
    return design.evalTclString(command)


def setting(design, name):
    return tcl(design, f"return ${name}")


def path_components(name):
    parts = re.split(r"[./\\]", name)
    return [re.sub(r"\[(\d+)\]$", r"_\1", part) for part in parts]


def find_macro(block, name):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and name in path_components(inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macro instances match {name}")
    return found[0]


def pin_side(master):
    edges = set()
    width = master.getWidth()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.xMin() == 0:
                    edges.add("west")
                elif box.xMax() == width:
                    edges.add("east")
                else:
                    edges.add("inside")
    if len(edges) != 1 or "inside" in edges:
        sys.exit(f"floorplan: {master.getName()} signal pins are not on one vertical edge: {sorted(edges)}")
    return edges.pop()


def orientation(master, side):
    return "R0" if pin_side(master) == side else "MY"


def bus_key(bterm):
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    if match:
        return (match.group(1), int(match.group(2)))
    return (bterm.getName(), -1)


def ports(block, prefixes):
    names = set(prefixes)
    found = [bterm for bterm in block.getBTerms() if bus_key(bterm)[0] in names]
    order = {prefix: index for index, prefix in enumerate(prefixes)}
    return sorted(found, key=lambda bterm: (order[bus_key(bterm)[0]], bus_key(bterm)[1]))


def snap(value, grid, dbu):
    step = round(grid * dbu)
    return int(math.floor(value / step + 1e-9)) * step


def is_clock_net(net):
    if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
        return True
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() in CLOCK_PINS:
            return True
    return False


def write_cuts(block, macros, cell_x, path):
    # A net crosses a cut through a macro when its pins lie on both sides of the macro's centre line. Above and
    # below the macro the crossing wires take M4 and M6, at most 70 % of those tracks, and the rest must pass
    # over the macro on M6, where it may take at most 70 % of the tracks that the straps leave.
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    m6_pitch = 0.064 * dbu
    m4_pitch = 0.048 * dbu
    strap_width = float(env("M6_STRAP_WIDTH")) * dbu
    strap_pitch = float(env("M6_STRAP_PITCH")) * dbu
    strap_share = 2 * round((strap_width + 0.096 * dbu) / m6_pitch) * m6_pitch / strap_pitch

    # Once the grid exists, the M6 tracks under its straps are counted where they lie, the feed-row straps
    # included. Before it, the regular strap plan stands for them.
    straps = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M6" and box.getDX() > core.dx() // 2:
                    straps.append((box.yMin() - 0.048 * dbu, box.yMax() + 0.048 * dbu))

    def free_m6(low, high):
        tracks = [y for y in range(core.yMin() + round(0.016 * dbu), core.yMax(), round(m6_pitch)) if low < y < high]
        if not straps:
            return int(len(tracks) * (1 - strap_share))
        return sum(1 for y in tracks if not any(bottom < y < top for bottom, top in straps))

    spans = []
    for net in block.getNets():
        if is_clock_net(net):
            continue
        xs = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                box = iterm.getBBox()
                xs.append((box.xMin() + box.xMax()) / 2)
            elif cell_x(inst) is not None:
                xs.append(cell_x(inst))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                xs.append((box.xMin() + box.xMax()) / 2)
        if len(xs) > 1:
            spans.append((min(xs), max(xs)))

    worst = 0
    with open(path, "w") as out:
        if straps:
            out.write(f"M6 straps take {100 * (1 - free_m6(core.yMin(), core.yMax()) / len(range(core.yMin() + round(0.016 * dbu), core.yMax(), round(m6_pitch)))):.1f} % of the M6 tracks, as built\n\n")
        else:
            out.write(f"M6 straps take {100 * strap_share:.1f} % of the M6 tracks, as planned\n\n")
        out.write(f"{'cut':12} {'x_um':>8} {'crossing':>9} {'beside':>8} {'over':>6} {'free_M6':>8} {'share':>7}\n")
        for name, inst in sorted(macros.items(), key=lambda item: item[1].getBBox().xMin()):
            box = inst.getBBox()
            cut = (box.xMin() + box.xMax()) / 2
            crossing = sum(1 for low, high in spans if low < cut < high)
            beside = core.dy() - box.getDY()
            beside_tracks = int(beside / m4_pitch) + free_m6(core.yMin(), box.yMin()) + free_m6(box.yMax(), core.yMax())
            over = max(0, crossing - int(0.7 * beside_tracks))
            free = free_m6(box.yMin(), box.yMax())
            worst = max(worst, over / free)
            out.write(f"{name:12} {cut / dbu:8.2f} {crossing:9d} {beside_tracks:8d} {over:6d} {free:8d} "
                      f"{100 * over / free:6.1f}%\n")
        out.write(f"\nworst cut {100 * worst:.1f} % of the free M6 tracks over its macro, limit 70 %\n")


def placed_x(inst):
    if not inst.isPlaced():
        return None
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2


if len(sys.argv) == 4 and sys.argv[1] == "--cuts":
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[2])
    block = design.getBlock()
    write_cuts(block, {name: find_macro(block, name) for name in MACRO_ORDER}, placed_x, sys.argv[3])
    sys.exit(0)

if len(sys.argv) != 4:
    sys.exit("usage: openroad -python flow/floorplan.py NETLIST OUT.odb REPORT_DIR | --cuts PLACED.odb REPORT")
netlist, out_odb, report_dir = sys.argv[1:]
for path in (netlist, "flow/settings.tcl"):
    if not os.path.isfile(path):
        sys.exit(f"floorplan: missing {path}")

tech = Tech()
design = Design(tech)
tcl(design, "source flow/settings.tcl")
for lef in [setting(design, "tech_lef")] + setting(design, "cell_lefs").split() + setting(design, "macro_lefs").split():
    if not os.path.isfile(lef):
        sys.exit(f"floorplan: missing {lef}")
    tech.readLef(lef)
design.readVerilog(netlist)
design.link(setting(design, "design"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db = design.getDb()
os.makedirs(report_dir, exist_ok=True)

# area after scan replacement
cell_area = 0
scan_growth = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
        continue
    twin = re.sub(r"^DFFHQN", "SDFH", master.getName())
    if twin != master.getName():
        scan_master = db.findMaster(twin)
        if scan_master is None:
            sys.exit(f"floorplan: no scan twin {twin}")
        scan_growth += scan_master.getWidth() * scan_master.getHeight() - area
        area = scan_master.getWidth() * scan_master.getHeight()
    cell_area += area

# core and die
# The outline is a fixed figure of the settings, so a netlist that no longer fits shows as a utilization off
# the target in the floorplan check rather than as a moved outline.
die = tuple(round(float(value) * dbu) for value in setting(design, "die_area").split())
core = tuple(round(float(value) * dbu) for value in setting(design, "core_area").split())
core_width = core[2] - core[0]
core_height = core[3] - core[1]
tcl(design, "initialize_floorplan -site {} -die_area {{{}}} -core_area {{{}}}".format(
    setting(design, "site"), " ".join(str(value / dbu) for value in die), " ".join(str(value / dbu) for value in core)))

# routing tracks
tcl(design, "source $tracks_tcl")

# macros of each channel
macros = {}
for name, west, east in CHANNELS:
    if west:
        macros[west] = find_macro(block, west)
    macros[east] = find_macro(block, east)
macro_height = max(inst.getMaster().getHeight() for inst in macros.values())
row_y = core[1] + snap((core_height - macro_height) / 2, 0.048, dbu)

# logic that each channel holds
# Every standard cell is given to the nearest channel or port group in the netlist graph (breadth first from
# the macro pins and the ports, not through clock nets or nets of more than FANOUT_LIMIT sinks). A channel's
# width then follows the area of the logic that reaches it first.
channel_of_macro = {}
for name, west, east in CHANNELS:
    for macro in (west, east):
        if macro:
            channel_of_macro[macros[macro].getName()] = name

owner = {}
queue = deque()
groups = {"west end": NORTH_WEST, "north band, leaf middle": NORTH_LEAF, "south band, engine": SOUTH}


def claim(net, anchor):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock() or inst.getName() in owner:
            continue
        owner[inst.getName()] = anchor
        queue.append(inst)


def usable(net):
    return net is not None and not is_clock_net(net) and len(net.getITerms()) <= FANOUT_LIMIT + 1


for name, west, east in CHANNELS:
    for macro in (west, east):
        if not macro:
            continue
        for iterm in macros[macro].getITerms():
            net = iterm.getNet()
            if net is None or is_clock_net(net):
                continue
            channels = {channel_of_macro[other.getInst().getName()] for other in net.getITerms()
                        if other.getInst().getMaster().isBlock()}
            if len(channels) == 1:
                claim(net, name)
for group, prefixes in groups.items():
    for bterm in ports(block, prefixes):
        net = bterm.getNet()
        if usable(net):
            claim(net, group)
while queue:
    inst = queue.popleft()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if usable(net):
            claim(net, owner[inst.getName()])

demand = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    anchor = owner.get(inst.getName(), "unreached")
    master = inst.getMaster()
    demand[anchor] = demand.get(anchor, 0) + master.getWidth() * master.getHeight()

# channel widths
macro_width = sum(inst.getMaster().getWidth() for inst in macros.values())
free_width = core_width - macro_width
# Rows start and end on whole sites inside the halos, which can cost a site at each end.
minimum = round((ROW_MIN + 2 * HALO + 4 * SNAP_X) * dbu)
spare = free_width - minimum * len(CHANNELS)
if spare < 0:
    sys.exit(f"floorplan: core is {spare / dbu:.1f} um short of the minimum channel widths")
channel_demand = {name: demand.get(name, 0) for name, west, east in CHANNELS}
total_demand = sum(channel_demand.values()) or 1
widths = {name: minimum + snap(spare * channel_demand[name] / total_demand, SNAP_X, dbu)
          for name, west, east in CHANNELS}
widths["west end"] += free_width - sum(widths.values())

# macro row, west to east
# Each macro is centred on the core height with its origin on the 48 nm M4 grid, so its pins sit on M4 tracks.
def place_macro(inst, x, pins):
    master = inst.getMaster()
    inst.setOrient(orientation(master, pins))
    inst.setLocation(x, core[1] + snap((core_height - master.getHeight()) / 2, 0.048, dbu))
    inst.setPlacementStatus("FIRM")
    return x + master.getWidth()


x = core[0]
for name, west, east in CHANNELS:
    if west:
        x = place_macro(macros[west], x, "east")
    channel_start = x
    x = place_macro(macros[east], x + widths[name], "west")
    widths[name] = (channel_start, channel_start + widths[name])
if x != core[2]:
    sys.exit(f"floorplan: macro row ends at {x / dbu} um, core at {core[2] / dbu} um")

# macro keep-outs
tcl(design, f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO} -row_min_width {ROW_MIN}")

# pins by interface
track = 0.048 * dbu
pin_offset = 0.012 * dbu


def spread_pins(bterms, edge, low, high):
    if not bterms:
        sys.exit(f"floorplan: no ports for the {edge} group at {low / dbu:.1f} um")
    pitch = (high - low) / len(bterms)
    if pitch < 2 * track:
        sys.exit(f"floorplan: {len(bterms)} pins do not fit in {(high - low) / dbu:.1f} um")
    for index, bterm in enumerate(bterms):
        position = low + pitch * (index + 0.5)
        if edge in ("north", "south"):
            x_pin = int(round((position - pin_offset) / track)) * track + pin_offset
            y_pin = die[3] if edge == "north" else die[1]
            tcl(design, f"place_pin -pin_name {{{bterm.getName()}}} -layer M5 -location {{{x_pin / dbu} "
                        f"{y_pin / dbu}}} -pin_size {{0.024 0.192}} -force_to_die_boundary")
        else:
            y_pin = int(round((position - pin_offset) / track)) * track + pin_offset
            tcl(design, f"place_pin -pin_name {{{bterm.getName()}}} -layer M4 -location {{{die[0] / dbu} "
                        f"{y_pin / dbu}}} -pin_size {{0.192 0.024}} -force_to_die_boundary")


spread_pins(ports(block, NORTH_WEST), "north", core[0], widths["west end"][1])
leaf_low = widths["leaf 2"][0]
leaf_high = widths["leaf 3"][1]
spread_pins(ports(block, NORTH_LEAF), "north", leaf_low, leaf_high)
engine_low = macros["l2_ram_0"].getBBox().xMin()
engine_high = macros["l3_ram_b1"].getBBox().xMax()
spread_pins(ports(block, SOUTH), "south", engine_low, engine_high)
middle = (core[1] + core[3]) // 2
spread_pins(ports(block, WEST), "west", middle - 20 * track, middle + 20 * track)
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if len(bterm.getBPins()) == 0 and bterm.getSigType() not in ("POWER", "GROUND")]
if unplaced:
    sys.exit(f"floorplan: ports without a side: {' '.join(unplaced[:8])}")

# floorplan report
util = (cell_area + macro_area) / (core_width * core_height)
with open(os.path.join(report_dir, "floorplan.txt"), "w") as out:
    out.write(f"standard cells after scan replacement  {cell_area / dbu ** 2:10.1f} um2 "
              f"(scan flops add {scan_growth / dbu ** 2:.1f})\n")
    out.write(f"macros                                 {macro_area / dbu ** 2:10.1f} um2\n")
    out.write(f"core                                   {core_width / dbu:.3f} x {core_height / dbu:.3f} um, "
              f"aspect {core_width / core_height:.2f}\n")
    out.write(f"die                                    {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um\n")
    out.write(f"utilization                            {100 * util:.2f} %\n")
    out.write(f"bands                                  south {(row_y - core[1]) / dbu:.2f} um, north "
              f"{(core[3] - row_y - macro_height) / dbu:.2f} um\n\n")
    out.write(f"{'channel':12} {'x0_um':>9} {'x1_um':>9} {'width_um':>9} {'logic_um2':>10} {'density':>8}\n")
    for name, west, east in CHANNELS:
        low, high = widths[name]
        logic = channel_demand[name] / dbu ** 2
        density = channel_demand[name] / ((high - low) * macro_height)
        out.write(f"{name:12} {low / dbu:9.2f} {high / dbu:9.2f} {(high - low) / dbu:9.2f} {logic:10.1f} "
                  f"{density:8.2f}\n")
    out.write("\nlogic outside the channels\n")
    for anchor in list(groups)[1:] + ["unreached"]:
        out.write(f"{anchor:26} {demand.get(anchor, 0) / dbu ** 2:10.1f} um2\n")
    out.write("\nmacros\n")
    for name, inst in macros.items():
        box = inst.getBBox()
        out.write(f"{name:10} {inst.getName():32} {inst.getOrient():3} {box.xMin() / dbu:9.3f} "
                  f"{box.yMin() / dbu:8.3f}\n")

# lengthwise wires at every cut
anchor_x = {name: sum(widths[name]) / 2 for name, west, east in CHANNELS}
anchor_x["north band, leaf middle"] = (leaf_low + leaf_high) / 2
anchor_x["south band, engine"] = (engine_low + engine_high) / 2


# The planned position of a cell along the strip starts at its channel or band and is then relaxed towards
# the centres of its nets, with the macro and port pins held, so the cut report counts wires as a placer would
# lay them out rather than all from one point.
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
index_of = {inst.getName(): number for number, inst in enumerate(cells)}
position = [anchor_x[owner[inst.getName()]] if inst.getName() in owner else (core[0] + core[2]) / 2
            for inst in cells]
nets = []
for net in block.getNets():
    if is_clock_net(net):
        continue
    movable = []
    fixed = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            box = iterm.getBBox()
            fixed.append((box.xMin() + box.xMax()) / 2)
        else:
            movable.append(index_of[inst.getName()])
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            fixed.append((box.xMin() + box.xMax()) / 2)
    if movable and len(movable) + len(fixed) > 1:
        nets.append((movable, sum(fixed), len(fixed)))
for step in range(40):
    total = [0.0] * len(cells)
    count = [0] * len(cells)
    for movable, fixed_sum, fixed_count in nets:
        centre = (sum(position[number] for number in movable) + fixed_sum) / (len(movable) + fixed_count)
        for number in movable:
            total[number] += centre
            count[number] += 1
    position = [total[number] / count[number] if count[number] else position[number]
                for number in range(len(cells))]


def planned_x(inst):
    return position[index_of[inst.getName()]]


write_cuts(block, macros, planned_x, os.path.join(report_dir, "cuts.txt"))

design.writeDb(out_odb)
