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
Release 1.1 adds two cells near x = 375 um, y = 48 um, which do not show at this scale.

## Status

Release 1.1 adds guard ranges: a range whose four permission bits are all zero makes every lookup in it
fault, as the specification's section Translation gives. Release 1.1 is release 1.0's signed-off layout
with the change made as an ECO, two cells and seven nets, and its ECO sign-off configuration
(`signoff/sheema_rst_guard.toml`) gave SIGNOFF PASS. The figures below are those of release 1.1 (run eco
2, commit 00d5bae, and the release run on commit 5adb601). Run route 22 rebuilt release 1.1 from an
empty build folder and `make signoff` passed again at commit b370b73 with the same figures, with a clock
check that also requires a clock edge at every register and SRAM clock pin in both modes. The RTL of
release 1.0 is frozen at commit 5d56949, and the outline at freeze is a die of 559.872 x 114.480 um
(64,094 um2) around a core of 555.552 x 110.160 um, at 52.0% starting utilization, 5:1, long axis
east-west. The run records are in `runs/` (see `runs/README.rst` for the table).

| target (statement of work) | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, setup | 909 ps, 0 ps slack | met, worst +10.7 ps | `make signoff`, eco 2, 00d5bae |
| hold at SS and FF, both modes | 0 ps slack (the project keeps +6 ps) | met, worst +7.3 ps at FF in `func` and `shift` | `make signoff`, eco 2, 00d5bae |
| ring clock, scan shift clock | 5 ns, 10 ns | met in `func` and `shift` at every corner | `make signoff`, eco 2, 00d5bae |
| lookup rate | 1.1 G lookups/s | 1000 lookups per 1,000 cycles, 1.1 G/s at 909 ps | bench `test=workload` of the patched copy, eco 2, 00d5bae |
| lookup latency without contention | at most 13 cycles | 13 cycles | bench `test=workload` of the patched copy, eco 2, 00d5bae |
| port budgets (lookup 40%, update 50%, ring 45%) | as stated | in both SDC files; `signoff` sdc passes; tightest port path +39.6 ps (`upd_req_valid`) | `make signoff`, eco 2, 00d5bae; `make paths`, route 20, 14534a1 |
| registers on port paths | within 5% of the period of their mean | met at every corner, 29.6 ps at most (SS) against 45.5 ps | `make signoff`, eco 2, 00d5bae |
| clock pin slew at TT (`signoff` limit) | 60 ps | 38.2 ps, no pin over | `make signoff`, eco 2, 00d5bae |
| slew at every corner (Liberty limit) | 320 ps | 287.0 ps at SS, 273.2 ps at FF | `make signoff`, eco 2, 00d5bae |
| modes, full scan, clock gating | func and shift | 9 chains (8 on `clk`, 1 on `ring_clk`), 6,291 flops, each shifted through by the own check; 65 clock gates, among them one for each of the 31 root separators and one for each SRAM; every register and SRAM clock pin gets a clock edge and every endpoint is constrained in `func` and `shift` | `make signoff`, eco 2, 00d5bae; own check-clock in `make signoff` and CI's placement check, route 22, b370b73 |
| SLVT share | at most 35% | 9.0% (3,629 of 40,121 cells) | `make signoff`, eco 2, 00d5bae |
| outline and utilization | 5:1, 52%; die area goal 64,100 um2 | die 559.872 x 114.480 um (64,094 um2), core 555.552 x 110.160 um, 52.0% at the floorplan; the outline is a fixed figure of the flow's settings | frozen RTL, 5d56949; `signoff` goals pass, eco 2 |
| pin edges, macro order and orientation | as planned | 563 checks pass | `make signoff`, eco 2, 00d5bae |
| layers M1 to M7 only | no M8, M9, V7, V8 | no shape above M7 in the GDS; router violations 0 | `make signoff`, eco 2, 00d5bae |
| static IR drop per rail | 3% | `signoff` at TT: 1.71% VDD, 1.91% VSS (13.4 mV at `l1_ram`); own check on VSS: 1.94% (13.58 mV) at TT (estimates) | `make signoff`, eco 2, 00d5bae |
| own IR target at SS | 2.7% (17.0 mV) | 14.66 mV (2.33%) on VSS at SS on SS power (estimate) | own check-ir in `make signoff`, eco 2, 00d5bae |
| clock tree targets | 560 ps insertion, 70 ps spread at SS; 370 and 45 ps at FF | 509.7 and 65.7 ps at SS, 316.9 and 41.7 ps at FF | own check-clock in `make signoff`, route 22, b370b73 |
| DRC and LVS | no class beyond a stock block's | DRC passes, LVS passes | `make signoff`, eco 2, 00d5bae |
| power at TT, workload | none | 85.4 mW, macros by Liberty plus the assumed figure (estimate) | `make signoff`, eco 2, 00d5bae |
| placed cells | about 50,000 planned | 33,023 cells from synthesis of release 1.0, 40,119 standard cells placed after the tree and repair, and 40,121 with the ECO; the specification corrects the planned size to this | route 20, eco 2 |

Figures that rest on the SRAMs' typical-only Liberty view are estimates.

## Release 1.1

Release 1.1 adds the guard range (specification, section Translation; interface specification,
`lk_rsp_fault`, FAULTS and Requests that meet). The leaf check's hit gains one term: a range with no
permission bit set does not hit. Release 1.0's RTL, bench, vectors, flow and configuration stay as they
are. The change is four patches in `eco/` (the RTL term, the reference model and its tests, the
vectors, the bench), which make applies to a copy of the sources, and an ECO stage on release 1.0's
final database, `eco/guard_eco.py` (Python on OpenDB). The stage finds the registered empty flag and
the four registered permission bits by query, stops if the empty flag reaches any register but the
result register, adds a NAND4 and an AND2 in sites freed from two decap fill cells, moves no other
cell, reroutes only the seven nets that the change touches, and writes the ECO's database, SPEF and
GDS through release 1.0's final stage. The design review's guard range table (E1 to E5, and the cases
with their bench runs) is in `doc/design_review.rst`, and the views that change are listed in
`doc/integration.rst`.

| ECO figure | release 1.0 (route 21) | release 1.1 (eco 2) |
|---|---|---|
| cells added, removed, resized, moved (`signoff` frozen) | - | 2, 0, 0, 0 |
| nets rerouted (`signoff` frozen) | - | 7 |
| fill cells removed and added to make room | - | 2 decaps removed, 4 fill cells added in their sites |
| setup at SS, worst (target: within 1 ps of +10.7 ps) | +10.652 ps | +10.652 ps |
| hold at FF, both modes (target: at least +6 ps) | +7.32 ps | +7.319 ps |
| worst setup through the permission registers | +742.3 ps | +527.7 ps |
| worst setup through the empty flag | +501.2 ps | +490.1 ps |
| placed standard cells | 40,119 | 40,121 |
| GDS differences (`make eco-gds-diff`) | - | 21 of 38 layers, at three places (the empty flag's output, the new cells, the leaf check's AND3) |

The paths through the changed registers are those of `make eco-paths` in run eco 1 (`runs/eco_1.rst`),
on the same databases.

Release 1.1 is commit 5adb601 (the code of commit 00d5bae and the record of its sign-off). Its runs all
ran in one clone whose build folder began empty (`runs/release_1_1.rst`). Run route 21 rebuilt release
1.0 with `make signoff` of commit 78bc741 and signed it off; the clone was moved forward to commit
00d5bae while release 1.0's stages ran, since that commit changes none of their inputs. Run eco 2 is
`make signoff SIGNOFF_FLAGS=--record` of commit 00d5bae in that clone: the ECO on route 21's database,
SIGNOFF PASS with 30 checks passed, and 10 of 10 make signoff steps passed. The release run, `signoff
run signoff/sheema_rst_guard.toml -D build=build --release` on commit 5adb601, gave SIGNOFF PASS with 31
checks passed, the record among them (21 of 21 items), in 24 minutes. A `make signoff` from a fresh
clone of the release commit itself, with every stage run in that checkout, was not run: it takes about 4
hours 20 minutes here, and the release 1.0 stages that it would run again are those of run route 21.

Open in release 1.1, beside the items under Release 1.0 below: the workload's activity changed with
the patched bench (guard ranges in its mixed part), so its power (85.42 mW) does not compare the two
layouts alone.

## Release 1.0

Release 1.0 is commit 51ded03 and the signed-off layout of run route 20. Its release run,
`signoff run signoff/sheema_rst.toml -D build=build --release`, gave SIGNOFF PASS with 30 checks
passed in 18.6 minutes (record in `runs/release_1_0.rst`).

Release 1.0 was rebuilt from nothing: `make signoff` in a clean clone of commit 78bc741 with an empty
build folder gave SIGNOFF PASS (29 passed; `lock` not applicable, since the clone had no locked limits
beside it), `10 passed, 0 failed` for the make signoff steps, and the record check found every figure of
run route 20 again (21 of 21 items; setup 0.010652 ns, hold 0.00732 ns, power 85.481 mW). Synthesis to
the last check took 4 h 52 min of wall time on a 15-core machine, against about 3 h 40 min in the
records. On this machine, run route 21 rebuilt it again from an empty build folder, at 2 h 55 min from
synthesis to the GDS, and its final DEF and GDS equal those of run route 20; `make signoff` of that
build gave SIGNOFF PASS with 30 checks, the record among them (21 of 21 items), and all 10 make signoff
steps passed (`runs/route_21.rst`).

Release 1.0's sources, flow and configuration are kept as they were, so that make rebuilds its
database: `make final` builds it in `build/pnr` (`10_final.odb`, `.gds`, `.spef`), `make signoff-1.0`
signs it off with `signoff/sheema_rst.toml` and every own check, and `make views` writes its
hand-off views. Closed at release 1.0: every target of the statement of work, the die area goal, the
project's own targets for SS IR drop (2.7%), clock insertion and spread, and hold margin (+6 ps), the
planted faults of the design review (R1, R2, R3, S1, S2 and a crossing fault, each failing its
check), and the hand-off views with their checks (`doc/integration.rst`).

Open and weak, in both releases:

- Mutant survivors 91 (`rtl/row_allocator.sv:42`) and 102 (`rtl/update_engine.sv:734`) are argued
  unreachable in `runs/mutants.rst`, not proved: the bounded proof for the second was undecided.
  The patched copy of release 1.1 leaves the same two.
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
| GNU patch | the patched copy of release 1.1's sources |
| Rumur | the Murphi models |
| SymbiYosys with Yices | the proof of the ring-to-core handshake (in CI) and of a mutant survivor (outside CI) |
| `signoff` | the sign-off checks, configured in `signoff/` |

The ASAP7 kit is read from the platform of the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`),
and the seven-metal technology is built from it under `build/`.

`make ci` is the test command and runs the checks that every change must pass: the reference model's
tests, the `signoff` checks `lock`, `design` and `bench` on release 1.0's sources, and `lock`, `design`,
`bench`, `mutants` and `coverage` with the model's tests on the patched copy of release 1.1, the flow
through placement with its checks, in `func` and in `shift`, for unconstrained endpoints, unclocked
registers, constraints that match nothing, illegal macros and open supplies, the early sign-off check on
the placed design, and the check of the placed design against the floorplan and scan targets.

`make signoff` signs off release 1.1. It builds release 1.0's database (`make final`: synthesis,
floorplan, scan, placement, clock tree, routing, three repair rounds after extraction, GDS and SPEF),
applies the patches in `eco/` to a copy of the sources in `build/eco/src` (`make eco-src`) and
synthesizes it (`make eco-synth`), runs the ECO on the database (`make eco-layout`, into
`build/eco/pnr`), and then runs the whole `signoff` command with the ECO's configuration and the
project's own checks that `signoff` does not make (a clock edge at every register and SRAM clock pin in
both modes, clock insertion delay and skew against the specification's targets, with their breakdown,
worst-tile IR drop at TT and SS, four-state reset simulation, scan shift through every chain, SLVT
share, GDS layers, floorplan, and the checks of the hand-off views). `make signoff-1.0` does the same
for release 1.0 on its own database. `make eco-views` and `make views` write and check the hand-off
views of release 1.1 and release 1.0, `make eco-paths` and `make eco-gds-diff` compare the two layouts,
`make paths` reports the worst paths by group, `make picture` draws the layout picture of release 1.0's
final database, `make model` runs the Murphi models and `make formal` the proofs, which stay outside CI
apart from the handshake proof.

The specification, the interface specification and the design review are in `doc/`, and the run table
and the records of the runs are in `runs/`.
The chip integration reference, with the hand-off views of `make views`, is in `doc/` as well.
