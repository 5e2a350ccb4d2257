# Sheema-RST

Sheema-RST is the range-based segment translator of one 400G port of a memory-fabric SmartNIC. It
translates a 48-bit fabric address into a remote node and a remote address by searching a table of up to
3,072 ranges, held as a pipelined B+-tree in 19 SRAM macros, at one lookup per cycle at 1.1 GHz. The
block is built on ASAP7 with the metal stack cut to M7.

![layout of run route 20: macros by level, standard-cell density and pins by group](runs/layout_route20.png)

The picture is the signed-off layout of run route 20, drawn by `make picture` (`flow/layout_picture.py`)
from its final database: the request register and the 31-key root at the west end, then the L1, L2 and
L3 macros and the twelve leaf banks in pipeline order, with the lookup pins on the north edge and the
update, ring and scan pins on the south edge. Grey shows the standard-cell area in each 2.1 um bin.

## Status

The design is signed off. Run route 20 gave SIGNOFF PASS in `make signoff` (29 checks passed, every
own check passed) and in the release run (`signoff run signoff/sheema_rst.toml --release`, 30 checks
passed, the recorded figures among them). The RTL is frozen at commit 5d56949, and the outline at
freeze is a die of 559.872 x 114.480 um (64,094 um2) around a core of 555.552 x 110.160 um, at 52.0%
starting utilization, 5:1, long axis east-west.

Run route 20 is `make signoff SIGNOFF_FLAGS=--record` in a clone of commit 14534a1 whose build folder
held stages 1 to the second repair round of run route 19, a clean clone of commit 3adb772 built from
synthesis by the same target. The two commits differ only in the third repair round (a stage after
the ones taken over, added in commit dfcbea9) and in `signoff/pending`, so those stages had the same
inputs. A `make signoff` from an empty build folder of the release commit was not run. The run
records are in `runs/` (see `runs/README.rst` for the table): route 19 and route 20, the paths by
group, the clock tree, the IR drop at SS, the hand-off views, the planted faults and the mutants.

| target (statement of work) | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, setup | 909 ps, 0 ps slack | met, worst +10.7 ps | `make signoff`, route 20, 14534a1 |
| hold at SS and FF, both modes | 0 ps slack (the project keeps +6 ps) | met, worst +7.3 ps at FF in `func` and `shift` | `make signoff`, route 20, 14534a1 |
| ring clock, scan shift clock | 5 ns, 10 ns | met in `func` and `shift` at every corner | `make signoff`, route 20, 14534a1 |
| lookup rate | 1.1 G lookups/s | 1000 lookups per 1,000 cycles, 1.1 G/s at 909 ps | bench `test=workload`, route 20, 14534a1 |
| lookup latency without contention | at most 13 cycles | 13 cycles | bench `test=workload`, route 20, 14534a1 |
| port budgets (lookup 40%, update 50%, ring 45%) | as stated | in both SDC files; `signoff` sdc passes; tightest port path +39.6 ps (`upd_req_valid`) | `make signoff` and `make paths`, route 20, 14534a1 |
| registers on port paths | within 5% of the period of their mean | met at every corner, 29.6 ps at most (SS) against 45.5 ps | `make signoff`, route 20, 14534a1 |
| clock pin slew at TT (`signoff` limit) | 60 ps | 38.2 ps, no pin over | `make signoff`, route 20, 14534a1 |
| slew at every corner (Liberty limit) | 320 ps | 287.0 ps at SS, 273.2 ps at FF | `make signoff`, route 20, 14534a1 |
| modes, full scan, clock gating | func and shift | 9 chains (8 on `clk`, 1 on `ring_clk`), 6,291 flops, each shifted through by the own check; 65 clock gates, among them one for each of the 31 root separators and one for each SRAM | `make signoff`, route 20, 14534a1 |
| SLVT share | at most 35% | 9.0% (3,629 of 40,119 cells) | `make signoff`, route 20, 14534a1 |
| outline and utilization | 5:1, 52%; die area goal 64,100 um2 | die 559.872 x 114.480 um (64,094 um2), core 555.552 x 110.160 um, 52.0% at the floorplan; the outline is a fixed figure of the flow's settings | frozen RTL, 5d56949; `signoff` goals pass, route 20 |
| pin edges, macro order and orientation | as planned | 563 checks pass | `make signoff`, route 20, 14534a1 |
| layers M1 to M7 only | no M8, M9, V7, V8 | no shape above M7 in the GDS; router violations 0 | `make signoff`, route 20, 14534a1 |
| static IR drop per rail | 3% | `signoff` at TT: 1.71% VDD, 1.92% VSS (13.4 mV at `l1_ram`); own check on VSS: 1.94% (13.58 mV) at TT (estimates) | `make signoff`, route 20, 14534a1 |
| own IR target at SS | 2.7% (17.0 mV) | 14.67 mV (2.33%) on VSS at SS on SS power (estimate) | own check-ir in `make signoff`, route 20, 14534a1 |
| clock tree targets | 560 ps insertion, 70 ps spread at SS; 370 and 45 ps at FF | 509.7 and 65.7 ps at SS, 316.9 and 41.7 ps at FF | own check-clock in `make signoff`, route 20, 14534a1 |
| DRC and LVS | no class beyond a stock block's | DRC passes, LVS passes | `make signoff`, route 20, 14534a1 |
| power at TT, workload | none | 85.5 mW, macros by Liberty plus the assumed figure (estimate) | `make signoff`, route 20, 14534a1 |
| placed cells | about 50,000 planned | 33,023 cells from synthesis, 40,119 standard cells placed after the tree and repair; the specification corrects the planned size to this | route 20 |

Figures that rest on the SRAMs' typical-only Liberty view are estimates.

## Release 1.0

Release 1.0 is commit 51ded03. Its release run, `signoff run signoff/sheema_rst.toml -D build=build
--release`, ran on the final database of run route 20 and gave SIGNOFF PASS with 30 checks passed in
18.6 minutes (record in `runs/release_1_0.rst`). The commits after it change only documents, records
and the path report script, which is outside the layout and sign-off.

Closed: every target of the statement of work in the table above, the die area goal, the project's
own targets for SS IR drop (2.7%), clock insertion and spread, and hold margin (+6 ps), the planted
faults of the design review (R1, R2, R3, S1, S2 and a crossing fault, each failing its check), and the
hand-off views with their checks (`make views`, `doc/integration.rst`).

Open and weak:

- The release run and `make signoff` ran on a build folder that took stages 1 to the second repair
  round from run route 19. No `make signoff` from an empty build folder of the release commit was run.
- Mutant survivors 91 (`rtl/row_allocator.sv:42`) and 102 (`rtl/update_engine.sv:734`) are argued
  unreachable in `runs/mutants.rst`, not proved: the bounded proof for the second was undecided.
- The SRAM timing and power rest on the kit's typical-only views, so every figure through a macro
  is an estimate. The sign-off DRC deck ran on 135 of the die's 672 windows, as the command samples
  them.
- The clock spine costs hold buffers: 269 in the first repair round of run route 19. In the second
  repair round of runs route 18 and route 19 the first router session stopped on DRT-1231 at a flop
  beside new cells and the second routed clean; the cause of the lost access points was not examined.
- The repair stage's estimate of hold on new nets differs from the routed and extracted result by up
  to 3 ps, which is why it runs three rounds. A run takes about 2 h 45 min from synthesis to the GDS.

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
