import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = Path("tests/scan_shift/scan_shift_tb.sv")
HAND_MODELS = [Path("tb/icg_cell.sv")]
MACRO_MODELS = [Path("models/fakeram_256x128.v"), Path("models/fakeram7_64x256.v")]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COMPARED_BITS = 256
SEED = 7
RUN_SECONDS = 900


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


def run(command, log, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, **options)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} gave no result in {RUN_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        fail(f"{command[0]} stopped with exit {result.returncode}, see {log}")
    return result.stdout


def read_chains(path):
    header = re.compile(r"chain (\d+) domain (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = header.match(line)
        if match:
            chain, domain, port_in, port_out, length = match.groups()
            if not chain == port_in == port_out:
                fail(f"{path}:{number} joins chain {chain} to scan_in[{port_in}] and scan_out[{port_out}]")
            if int(chain) in chains:
                fail(f"{path}:{number} lists chain {chain} twice")
            current = {"domain": domain, "length": int(length), "flops": []}
            chains[int(chain)] = current
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip())
        else:
            fail(f"{path}:{number} not understood: {line[:60]}")
    if not chains:
        fail(f"{path} lists no chain")
    for chain, record in chains.items():
        if len(record["flops"]) != record["length"]:
            fail(f"{path}: chain {chain} says length {record['length']} and lists {len(record['flops'])} flops")
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/pnr/6_place.odb")
parser.add_argument("--chains", default="build/pnr/reports/chains.txt")
parser.add_argument("--netlist", help="simulate this netlist instead of one written from --odb")
parser.add_argument("--work", default="build/checks/scan")
args = parser.parse_args()

tools = ["yosys", "iverilog", "vvp"] + ([] if args.netlist else ["openroad"])
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
for path in [BENCH, Path(args.chains)] + HAND_MODELS + MACRO_MODELS:
    if not path.is_file():
        fail(f"missing {path}")

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
chains = read_chains(Path(args.chains))

# netlist from the placed database
if args.netlist:
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"missing {netlist}")
else:
    odb_path = Path(args.odb)
    if not odb_path.is_file():
        fail(f"missing {odb_path}")
    netlist = work / "sheema_rst.v"
    netlist.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb_path}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", str(script)], work / "write_netlist.log")
    if not netlist.is_file():
        fail(f"openroad wrote no {netlist}")
text = netlist.read_text()

ports = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
if ports is None or not re.search(r"^\s*output\s*\[\d+:0\]\s*scan_out\s*;", text, re.M):
    fail(f"{netlist} has no scan_in or scan_out bus")
width = int(ports.group(1)) + 1
if sorted(chains) != list(range(width)):
    fail(f"the netlist has {width} scan inputs and {args.chains} lists chains {sorted(chains)}")
domains = {record["domain"] for record in chains.values()}
if not domains <= {"clk", "ring_clk"}:
    fail(f"unknown chain clocks {sorted(domains - {'clk', 'ring_clk'})}")

# cell models from Liberty
instances = re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)", text, re.M)
masters = {master for master, _, _ in instances if master not in ("module", "input", "output", "wire", "assign")}
flavors = {match.group(1) for master in masters for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match}
if not flavors <= set(FLAVORS):
    fail(f"no Liberty flavor for cells ending in {sorted(flavors - set(FLAVORS))}")
libraries = []
for flavor in sorted(flavors):
    pattern = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{FLAVORS[flavor]}_TT_nldm_2*.lib*"
    found = sorted(glob.glob(pattern))
    if not found:
        fail(f"no Liberty matches {pattern}")
    libraries += found
cells = work / "cells.v"
cells.unlink(missing_ok=True)
commands = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
(work / "cells.ys").write_text(commands + f"write_verilog -noattr {cells}\n")
run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log")

# The ICG's Liberty describes its latch by a statetable, which read_liberty leaves out, so the hand model serves.
modules = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
for path in HAND_MODELS + MACRO_MODELS:
    modules |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
# The clock tree step swaps every clock gate to a stronger ICG, which takes the hand model's function.
gate_sizes = sorted(master for master in masters - modules if re.fullmatch(r"ICGx\d+_ASAP7_75t_\w+", master))
gate_wrappers = work / "clock_gates.v"
gate_wrappers.write_text("".join(
    f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
    f"  ICGx1_ASAP7_75t_R model(.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n" for master in gate_sizes))
modules |= set(gate_sizes)
empty = {master for master, _, first in instances if first == ")" and master not in modules}
missing = sorted(masters - modules - empty - {"sheema_rst"})
if missing:
    fail(f"no model for {' '.join(missing)}")
stubs = work / "physical_cells.v"
stubs.write_text("".join(f"module {master}();\nendmodule\n" for master in sorted(empty)))

# patterns
cycles = max(record["length"] for record in chains.values()) + COMPARED_BITS + 8
generator = random.Random(SEED)
patterns = [[generator.randrange(2) for _ in range(width)] for _ in range(cycles)]
pattern_file = work / "patterns.txt"
pattern_file.write_text("".join("".join(str(bits[k]) for k in reversed(range(width))) + "\n" for bits in patterns))

# shift simulation
ring_chains = sum(1 << chain for chain, record in chains.items() if record["domain"] == "ring_clk")
image = work / "scan_shift.vvp"
image.unlink(missing_ok=True)
run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image),
     f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={cycles}",
     f"-Pscan_shift_tb.RING_CHAINS={ring_chains}",
     str(cells), str(stubs), str(gate_wrappers)] + [str(path) for path in HAND_MODELS + MACRO_MODELS] + [str(netlist), str(BENCH)],
    work / "compile.log")
output = run(["vvp", "-n", str(image), f"+patterns={pattern_file}"], work / "simulation.log")
if "SHIFT DONE" not in output:
    fail(f"the shift simulation ended early, see {work / 'simulation.log'}")
for line in output.splitlines():
    if line.startswith("FAIL"):
        fail(line)

records = {"clk": {}, "ring_clk": {}}
for line in output.splitlines():
    match = re.match(r"(clk|ring_clk) (\d+) ([01xz]+)$", line)
    if match:
        records[match.group(1)][int(match.group(2))] = match.group(3)

# compare
def returns(seen, source, delay, invert):
    return all(seen[t] == str(patterns[t - delay][source] ^ invert) for t in range(delay, cycles))


failures = 0
for chain, record in sorted(chains.items()):
    length = record["length"]
    seen = [records[record["domain"]].get(cycle, "?" * width)[width - 1 - chain] for cycle in range(cycles)]
    inverted = length % 2

    if returns(seen, chain, length, inverted):
        polarity = "inverted" if inverted else "true"
        print(f"pass  chain {chain} on {record['domain']:8} {length:4} flops, {cycles - length} bits back {polarity}")
        continue

    failures += 1
    sources = [source for source in sorted(chains) if chains[source]["domain"] == record["domain"]]
    found = [(source, delay, invert) for source in sources for delay in range(1, cycles - COMPARED_BITS)
             for invert in (0, 1) if returns(seen, source, delay, invert)]
    if found:
        source, delay, invert = found[0]
        detail = (f"scan_out[{chain}] returns scan_in[{source}] after {delay} cycles"
                  f"{' inverted' if invert else ''}, chains.txt gives {length}")
    elif all(bit in "xz?" for bit in seen[length:]):
        detail = f"scan_out[{chain}] stays unknown"
    else:
        wrong = next(t for t in range(length, cycles) if seen[t] != str(patterns[t - length][chain] ^ inverted))
        detail = f"bit {wrong - length} returns as {seen[wrong]}, and no input fits at any delay"
    print(f"FAIL  chain {chain} on {record['domain']:8} {length:4} flops: {detail}")

if failures:
    fail(f"{failures} of {len(chains)} chains")
print(f"scan-shift: PASS, {len(chains)} chains, {sum(record['length'] for record in chains.values())} flops")
