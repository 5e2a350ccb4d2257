# Sheema-RST

Sheema-RST is the range-based segment translator of one 400G port of a memory-fabric SmartNIC. It
translates a 48-bit fabric address into a remote node and a remote address by searching a table of up to
3,072 ranges, held as a pipelined B+-tree in 19 SRAM macros, at one lookup per cycle at 1.1 GHz. The
block is built on ASAP7 with the metal stack cut to M7.

![layout of run route 11: macros by level, standard-cell density and pins by group](runs/layout_route11.png)

The picture is the signed-off layout of run route 11, drawn by `make picture` (`flow/layout_picture.py`)
from its final database: the request register and the 31-key root at the west end, then the L1, L2 and
L3 macros and the twelve leaf banks in pipeline order, with the lookup pins on the north edge and the
update, ring and scan pins on the south edge. Grey shows the standard-cell area in each 2.1 um bin.

## Status

The last signed-off layout is that of run route 11 (flow of commit 29e6fb2): `make signoff` in a fresh
clone gave SIGNOFF PASS with 28 checks passed, and the project's own checks passed. Its margins are
small (setup +4.7 ps at SS, hold +5.0 ps at FF), and the present flow has not yet been carried through
sign-off, so the design as it stands on this branch is not signed off.

The flow has since changed for margin, each change from a run record in `runs/`:

- Power grid: a second M7 strap set, and M6 straps at the feed rows cut to stubs of 8 um at the feed
  points. On the route 11 layout and SS power the own IR check read 14.60 mV (2.32%) on VSS, against
  18.32 mV (2.91%) before and a target of 17.0 mV (2.7%).
- Clock tree: a spine of buffers from the `clk` pin along the channel taps replaces the tree builder's
  trunk from the middle of the strip. On the final database of run route 18 the latest register
  comes 508.4 ps after the pin at SS with 67.5 ps of spread, and 317.0 ps with 41.9 ps at FF, inside the specification's targets of 560 and 70 ps at SS and 370 and 45 ps at
  FF (614.8 and 65.6 ps at SS in run route 11).
- Repair stage: setup to 10 ps and hold to 8 ps at FF in both modes, the router in a session of its
  own, the nets at the detailed router's last violations routed again, a whole reroute from the guides
  above 100 added cells, and a second round from the extraction of the first.
- Shift constraints: the scan enable is held at the scan flops, so the 2,147 scan flops behind clock
  gates are timed in `shift`.

Run route 18 carried the present flow from RTL to a final database and GDS. Its sign-off failed on
one item: the `scan_en` port net drives one scan flop's SE pin beside its two buffers, which the
`electrical` check's port buffer item refuses (27 checks passed, among them setup at +10.2 ps at SS,
hold at +7.3 ps at FF in both modes, `ir` at 1.92% at TT, DRC and LVS). Every own check passed on
it. The fix belongs in the placement stage and is listed in `signoff/pending`. The records are in
`runs/`: the IR trials, the clock tree breakdown and the spine, the repair stage trials, runs route 15
to route 18, the paths by group, the hand-off views and their checks, the planted faults and the
mutants.

The RTL is frozen at commit 5d56949. The outline at freeze is a die of 559.872 x 114.480 um
(64,094 um2) around a core of 555.552 x 110.160 um, at 52.0% starting utilization, 5:1, long axis
east-west.

| target (statement of work) | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, setup | 909 ps, 0 ps slack | met, worst +4.7 ps | `make signoff`, route 11 |
| hold at SS and FF, both modes | 0 ps slack | met, worst +5.0 ps at FF | `make signoff`, route 11 |
| ring clock, scan shift clock | 5 ns, 10 ns | met in `func` and `shift` at every corner | `make signoff`, route 11 |
| lookup rate | 1.1 G lookups/s | 1000 lookups per 1,000 cycles, 1.1 G/s at 909 ps | bench `test=workload`, route 11 |
| lookup latency without contention | at most 13 cycles | 13 cycles | bench `test=workload`, route 11 |
| port budgets (lookup 40%, update 50%, ring 45%) | as stated | in both SDC files; `signoff` sdc passes | `make signoff`, route 11 |
| registers on port paths | within 5% of the period of their mean | met at every corner; `signoff` clocks passes this item | `make signoff`, route 11 |
| clock pin slew at TT (`signoff` limit) | 60 ps | 32.1 ps, no pin over | `make signoff`, route 11 |
| slew at every corner (Liberty limit) | 320 ps | 287.1 ps at SS, 282.6 ps at FF | `make signoff`, route 11 |
| modes, full scan, clock gating | func and shift | 9 chains (8 on `clk`, 1 on `ring_clk`), 6,291 flops, each shifted through by the own check; 65 clock gates, among them one for each of the 31 root separators and one for each SRAM | `make signoff`, route 11 |
| SLVT share | at most 35% | 8.8% (3,490 of 39,757 cells) | `make signoff`, route 11 |
| outline and utilization | 5:1, 52%; die area goal 64,100 um2 | die 559.872 x 114.480 um (64,094 um2), core 555.552 x 110.160 um, 52.0% at the floorplan; the outline is a fixed figure of the flow's settings | frozen RTL, 5d56949; settings of commit 48c2941 |
| pin edges, macro order and orientation | as planned | 561 checks pass | `make signoff`, route 11 |
| layers M1 to M7 only | no M8, M9, V7, V8 | no shape above M7 in the GDS; router violations 0 | `make signoff`, route 11 |
| static IR drop per rail | 3% | `signoff` at TT: 2.38% VDD, 2.40% VSS; own check on VSS: 2.43% at TT and 2.91% (18.32 mV) at SS on SS power (estimates) | `make signoff`, route 11; SS power of commit 650cf05 |
| own IR target at SS | 2.7% (17.0 mV) | 14.67 mV (2.33%) on VSS, SS power, on the final database of run route 18, whose sign-off failed one item (route 11: 18.32 mV) | own check-ir, run route 18, commit b2eaaaa |
| clock tree targets | 560 ps insertion, 70 ps spread at SS; 370 and 45 ps at FF | 508.4 and 67.5 ps at SS, 317.0 and 41.9 ps at FF on the final database of run route 18, whose sign-off failed one item (route 11: 614.8 and 65.6 ps at SS) | own check-clock, run route 18, commit b2eaaaa |
| DRC and LVS | no class beyond a stock block's | DRC passes, LVS passes | `make signoff`, route 11 |
| placed cells | about 50,000 planned | 35,792 standard cells placed, 39,757 after the tree and repair; the specification corrects the planned size to this | route 11 |

Figures that rest on the SRAMs' typical-only Liberty view are estimates.

## Building and testing

The project needs these tools on the path:

| tool | used for |
|---|---|
| GNU make | every target |
| Yosys, with its built-in `read_slang` | synthesis |
| OpenROAD, with its Python and OpenDB | floorplan, power grid, scan, placement, routing and repair |
| Verilator | the testbench |
| Icarus Verilog | the four-state reset simulation and the scan shift simulation |
| KLayout, with its Python module | the GDS layer check |
| Python 3.11 and pytest | the reference model, its tests and the bench vectors |
| Rumur | the Murphi models |
| SymbiYosys with Yices | the proof of the ring-to-core handshake (in CI) and of a mutant survivor (outside CI) |
| `signoff` | the sign-off checks, configured in `signoff/` |

The ASAP7 kit is read from the platform of the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`),
and the seven-metal technology is built from it under `build/`.

`make ci` is the test command and runs the checks that every change must pass: the reference model's
tests, the `signoff` checks `lock`, `design`, `bench`, `mutants` and `coverage`, the flow through
placement with its checks for unconstrained endpoints, constraints that match nothing, illegal macros and
open supplies, the early sign-off check on the placed design, and the check of the placed design against
the floorplan and scan targets. `make final` runs the flow to the routed, repaired and extracted
database and the GDS, and `make signoff` runs the whole `signoff` command on it and then the project's
own checks that `signoff` does not make (clock insertion delay and skew against the specification's
targets, with their breakdown, worst-tile IR drop at TT and SS, four-state reset simulation, scan shift
through every chain, SLVT share, GDS layers, floorplan, and the checks of the hand-off views).
`make views` writes and checks the hand-off views, `make paths` reports the worst paths by group,
`make picture` draws the layout picture of the final database,
`make model` runs the Murphi models and `make formal` the proofs, which stay outside CI apart from the
handshake proof.

The specification, the interface specification and the design review are in `doc/`, and the run table
and the records of the runs are in `runs/`.
The chip integration reference, with the hand-off views of `make views`, is in `doc/` as well.
