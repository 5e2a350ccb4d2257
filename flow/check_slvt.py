import sys
from pathlib import Path

from openroad import Design, Tech

LIMIT = 0.35
SLVT_SUFFIX = "_ASAP7_75t_SL"


def fail(message):
    print(f"slvt: FAIL {message}", flush=True)
    sys.exit(1)


if len(sys.argv) > 2:
    fail("usage: openroad -python -exit flow/check_slvt.py [DATABASE.odb]")
database = Path(sys.argv[1] if len(sys.argv) == 2 else "build/pnr/6_place.odb")
if not database.is_file():
    fail(f"missing {database}")

tech = Tech()
design = Design(tech)
design.readDb(str(database))
block = design.getBlock()
if block is None:
    fail(f"{database} holds no block")

# Taps, fill and end caps have no signal pin and no threshold choice, so they stay out of the count.
logic_cells = 0
slvt_cells = 0
physical_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isPad() or master.isCover():
        continue
    if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
        physical_cells += 1
        continue
    logic_cells += 1
    if master.getName().endswith(SLVT_SUFFIX):
        slvt_cells += 1

if logic_cells == 0:
    fail(f"{database} holds no standard cell")
share = slvt_cells / logic_cells
print(f"slvt: {slvt_cells} of {logic_cells} standard cells are SLVT, {100 * share:.1f}% against at most "
      f"{100 * LIMIT:.0f}% ({physical_cells} physical-only cells not counted)")
if share > LIMIT:
    fail(f"SLVT share {100 * share:.1f}% is above {100 * LIMIT:.0f}%")
print("slvt: PASS")
