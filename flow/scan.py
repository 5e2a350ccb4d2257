import re
import sys

import odb
from openroad import Design, Tech

CHAINS = {"clk": [0, 1, 2, 3, 4, 5, 6, 7], "ring_clk": [8]}
ASYNC_PORTS = {"rst_n", "ring_rst_n"}
COLUMN = 10.0
PORT_BUFFER = "BUFx4_ASAP7_75t_L"


def fail(message):
    sys.exit(f"scan: {message}")


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {name}")
    return iterm


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def output_net(block, inst):
    iterm = pin(inst, "QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan")
        iterm.connect(net)
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = pin(inst, "CLK").getNet()
        elif single_input(inst) is not None:
            net = single_input(inst).getNet()
        else:
            return None
    return None


def data_source(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return ("port", bterm.getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith(("SDFH", "DFFHQN")):
            return ("flop", inst)
        if single_input(inst) is None:
            return None
        net = single_input(inst).getNet()
    return None


def serpentine(inst, column):
    x, y = inst.getLocation()
    lane = x // column
    return (lane, y if lane % 2 == 0 else -y)


def swap(block, db):
    scan_enable = port_net(block, "scan_en")
    swapped = 0
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        if not name.startswith("DFFHQN"):
            continue
        master = db.findMaster(re.sub(r"^DFFHQN", "SDFH", name))
        if master is None:
            fail(f"no scan twin of {name}")
        nets = {term: pin(inst, term).getNet() for term in ("CLK", "D", "QN")}
        instance_name = inst.getName()
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, master, instance_name)
        for term, net in nets.items():
            if net is not None:
                pin(flop, term).connect(net)
        pin(flop, "SE").connect(scan_enable)
        swapped += 1
    remaining = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    if remaining:
        fail(f"{len(remaining)} flops without a scan twin, first {remaining[0]}")
    print(f"scan: {swapped} flops replaced by scan flops")


def buffer_at_port(block, bterm, input_net, name, master):
    # The port buffers went in before the chains existed, so each scan port gets its own here, placed at its
    # pin. Detailed placement legalizes it.
    core = block.getCoreArea()
    buffer = odb.dbInst_create(block, master, name)
    output = odb.dbNet_create(block, name + "_out")
    pin(buffer, "A").connect(input_net)
    pin(buffer, "Y").connect(output)
    box = bterm.getBBox()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - master.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - master.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return output


def stitch(block, chains_file):
    flops = {domain: [] for domain in CHAINS}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
        domain = clock_root(pin(inst, "CLK"))
        if domain not in flops:
            fail(f"{inst.getName()} is clocked from {domain}")
        flops[domain].append(inst)

    def first_stage(inst, domain):
        if "stage1" in [re.sub(r"\$.*", "", part) for part in re.split(r"[./\\]", inst.getName())]:
            return True
        source = data_source(pin(inst, "D"))
        if source is None:
            return False
        kind, value = source
        if kind == "port":
            return value in ASYNC_PORTS
        return clock_root(pin(value, "CLK")) != domain

    dbu = block.getDbUnitsPerMicron()
    column = int(COLUMN * dbu)
    port_buffer = block.getDataBase().findMaster(PORT_BUFFER)
    if port_buffer is None:
        fail(f"no master {PORT_BUFFER}")
    records = []
    for domain, ports in CHAINS.items():
        members = sorted(flops[domain], key=lambda inst: inst.getLocation()[0])
        if len(members) < len(ports):
            fail(f"{len(members)} flops on {domain} for {len(ports)} chains")
        for index, port in enumerate(ports):
            segment = members[index * len(members) // len(ports):(index + 1) * len(members) // len(ports)]

            # serpentine through 10 um columns from west to east
            segment.sort(key=lambda inst: serpentine(inst, column))

            # A chain never ends on a synchronizer's first stage, so the shift-out path never starts at a
            # flop that samples another domain.
            for position in range(len(segment) - 1, -1, -1):
                if not first_stage(segment[position], domain):
                    segment.append(segment.pop(position))
                    break
            else:
                fail(f"chain {port} holds only synchronizer first stages")

            scan_in_port = block.findBTerm(f"scan_in[{port}]")
            previous = buffer_at_port(block, scan_in_port, port_net(block, f"scan_in[{port}]"),
                                      f"scan_in_buffer_{port}", port_buffer)
            for inst in segment:
                scan_in = pin(inst, "SI")
                if scan_in.getNet() is not None:
                    fail(f"{inst.getName()} is already stitched")
                scan_in.connect(previous)
                previous = output_net(block, inst)

            scan_out = block.findBTerm(f"scan_out[{port}]")
            if scan_out is None:
                fail(f"no port scan_out[{port}]")
            tie = scan_out.getNet()
            scan_out.disconnect()
            scan_out.connect(buffer_at_port(block, scan_out, previous, f"scan_out_buffer_{port}", port_buffer))
            if tie is not None and len(tie.getBTerms()) == 0:
                loads = [iterm for iterm in tie.getITerms() if not iterm.isOutputSignal()]
                if not loads:
                    source = driver(tie)
                    odb.dbNet_destroy(tie)
                    if source is not None:
                        odb.dbInst_destroy(source.getInst())
            records.append((port, domain, segment))

    with open(chains_file, "w") as out:
        for port, domain, segment in records:
            out.write(f"chain {port} domain {domain} in scan_in[{port}] out scan_out[{port}] "
                      f"length {len(segment)}\n")
            for inst in segment:
                out.write(f"  {inst.getName()}\n")
    for port, domain, segment in records:
        print(f"scan: chain {port} on {domain}, {len(segment)} flops")


if len(sys.argv) < 4 or sys.argv[1] not in ("swap", "stitch"):
    sys.exit("usage: openroad -python flow/scan.py swap|stitch IN.odb OUT.odb [CHAINS.txt]")
step, in_odb, out_odb = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
if step == "swap":
    swap(block, design.getDb())
else:
    if len(sys.argv) != 5:
        sys.exit("scan: stitch needs the chain list to write")
    stitch(block, sys.argv[4])
design.writeDb(out_odb)
