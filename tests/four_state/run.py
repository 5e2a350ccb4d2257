import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

RUNS = ["+seed=1", "+start=random +seed=1", "+start=random +seed=2", "+start=random +seed=3"]
BENCH = Path("tests/four_state/four_state_tb.sv")
CELL_MODELS = [Path("tb/icg_cell.sv")]
RUN_SECONDS = 300


def fail(message):
    print(f"four-state: FAIL {message}")
    sys.exit(1)


def drop_reset(source, line_number, build):
    lines = source.read_text().splitlines(keepends=True)
    if not 1 <= line_number <= len(lines) or "if (reset)" not in lines[line_number - 1]:
        fail(f"{source}:{line_number} holds no 'if (reset)'")
    lines[line_number - 1] = lines[line_number - 1].replace("if (reset)", "if (1'b0)", 1)
    copy = build / source.name
    copy.write_text("".join(lines))
    print(f"four-state: {source}:{line_number} reset removed in {copy}")
    return copy


parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/checks/four_state")
parser.add_argument("--drop-reset", metavar="FILE:LINE",
                    help="simulate a copy of FILE whose 'if (reset)' at LINE never fires")
args = parser.parse_args()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)

# sources
try:
    design = json.loads(Path("design.json").read_text())
    rtl = [Path(name) for name in design["files"]]
    models = [Path("models") / f"{macro}.v" for macro in design["macros"]]
    top = design["top"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"design.json unreadable: {error}")

if top != "sheema_rst":
    fail(f"the bench drives sheema_rst, design.json names {top}")

if args.drop_reset:
    name, _, line = args.drop_reset.rpartition(":")
    if not name or not line.isdigit():
        fail(f"--drop-reset wants FILE:LINE, got {args.drop_reset}")
    if Path(name) not in rtl:
        fail(f"{name} is not an RTL file of design.json")
    copy = drop_reset(Path(name), int(line), build)
    rtl = [copy if path == Path(name) else path for path in rtl]

sources = models + CELL_MODELS + rtl + [BENCH]
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    fail(f"missing {' '.join(missing)}")

# compile
# Icarus 13 has no concurrent assertions, and -gsupported-assertions drops them instead of stopping.
command_file = build / "sources.cmd"
command_file.write_text("+timescale+1ns/1ps\n" + "".join(f"{path}\n" for path in sources))
image = build / "four_state.vvp"
image.unlink(missing_ok=True)
compile_run = subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb",
                              "-c", str(command_file), "-o", str(image)],
                             capture_output=True, text=True)
messages = (compile_run.stdout + compile_run.stderr).splitlines()
(build / "compile.log").write_text("\n".join(messages) + "\n")
widened = [line for line in messages if "constant selects in always_* processes" in line]
for line in messages:
    if line not in widened:
        print(line)
if compile_run.returncode != 0 or not image.is_file():
    fail(f"iverilog stopped (exit {compile_run.returncode}), see {build / 'compile.log'}")
print(f"four-state: compiled, {len(widened)} always_* blocks made sensitive to whole vectors; concurrent "
      f"assertions are not simulated by Icarus")

# runs
failed = []
for plusargs in RUNS:
    name = plusargs.replace("+", "").replace(" ", ",")
    log = build / f"run.{name}.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs.split(), capture_output=True, text=True,
                                timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"no verdict after {RUN_SECONDS} s\n"
        code = -1
    log.write_text(output)
    lines = output.splitlines()
    findings = [line for line in lines if line.startswith("FAIL")]
    answered = next((line for line in lines if line.startswith("answered:")), "no traffic summary")
    passed = code == 0 and "FOUR STATE PASS" in lines and not findings
    print(f"{'pass' if passed else 'FAIL'}  {plusargs:24} {answered}")
    for line in findings[:10]:
        print(f"      {line}")
    if not passed:
        failed.append(plusargs)

if failed:
    fail(f"{len(failed)} of {len(RUNS)} runs, logs in {build}")
print(f"four-state: PASS, {len(RUNS)} runs")
