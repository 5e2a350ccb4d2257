# Sheema-RST

Sheema-RST is the range-based segment translator of one 400G port of a memory-fabric SmartNIC. It
translates a 48-bit fabric address into a remote node and a remote address by searching a table of up to
3,072 ranges, held as a pipelined B+-tree in 19 SRAM macros, at one lookup per cycle at 1.1 GHz. The
block is built on ASAP7 with the metal stack cut to M7.

![routed layout, run route 8](runs/route_8.png)

The picture is the routed design of run route 8: the request register and the 31-key root at the west
end, then the L1, L2 and L3 macros and the twelve leaf banks in pipeline order, with the lookup pins on
the north edge and the update, ring and scan pins on the south edge.

## Status

The design is not signed off. The RTL, the testbench and the flow to a routed, repaired and
extracted GDS are complete at full size. The last whole `signoff` run was made on run route 8, the
frozen RTL with the new grid, built by the flow of commit 514800e. Setup and hold are met there in
both modes at every corner, and 26 checks pass (slack in a second run, after its stale pending row
was removed), among them static IR drop, equivalence with the RTL,
DRC, LVS, crossings, power, gate-level simulation, coverage and mutants. Two remain open: the clock
pin slew limit of 60 ps at TT on 80 register clock pins (77.6 ps, in the root separators' gated
branches), and the 320 ps slew limit on the loads of one update engine net (347.9 ps at FF) and of
one root probe tap register (321.0 ps at SS). Both stand in `signoff/pending`, and
`runs/signoff.csv` holds the run's figures. The flow of this commit also moves the clock tree's leaf
buffers to their registers, which brought the estimated clock pin slew at TT from 69.6 ps to 54.9 ps
at the tree stage (run route 9), and adds a slew margin to the repair at global routing. No run of
this flow has reached `signoff` yet.

The RTL is frozen at commit 5d56949. The outline at freeze is a die of 559.872 x 114.480 um
(64,094 um2) around a core of 555.552 x 110.160 um, at 52.0% starting utilization, 5:1, long axis
east-west.

| target (statement of work) | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, setup | 909 ps, 0 ps slack | met, worst +1.4 ps | `signoff` on route 8, 514800e |
| hold at SS and FF, both modes | 0 ps slack | met; worst +4.6 ps | `signoff` on route 8, 514800e |
| ring clock, scan shift clock | 5 ns, 10 ns | met in `func` and `shift` at every corner | `signoff` on route 8, 514800e |
| lookup rate | 1.1 G lookups/s | 1000 lookups per 1,000 cycles, 1.1 G/s at 909 ps | bench `test=workload`, 5d56949 |
| lookup latency without contention | at most 13 cycles | 13 cycles | bench `test=workload`, 5d56949 |
| port budgets (lookup 40%, update 50%, ring 45%) | as stated | in both SDC files; `signoff` sdc passes | `signoff` on route 8 |
| registers on port paths | within 5% of the period of their mean | met at every corner; `signoff` clocks passes this item | `signoff` on route 8 |
| clock pin slew at TT (`signoff` limit) | 60 ps | 77.6 ps on 80 of 6,291 register clock pins | `signoff` on route 8 |
| modes, full scan, clock gating | func and shift | 9 chains (8 on `clk`, 1 on `ring_clk`), 6,291 flops, each shifted through by the own check; 65 clock gates, among them one for each of the 31 root separators and one for each SRAM | route 8 |
| SLVT share | at most 35% | 8.5% (3,390 of 39,695 cells) | route 8 |
| outline and utilization | 5:1, 52% | die 559.872 x 114.480 um, core 555.552 x 110.160 um, 52.0% at the floorplan | frozen RTL, 5d56949 |
| pin edges, macro order and orientation | as planned | 561 checks pass | CI, check_floorplan |
| layers M1 to M7 only | no M8, M9, V7, V8 | no shape above M7 in the GDS; router violations 0 | route 8 |
| static IR drop per rail | 3% | 2.36% VDD, 2.40% VSS at TT with the workload's power (estimate) | `signoff` on route 8; grid of c26188b |
| DRC and LVS | no class beyond a stock block's | DRC passes, LVS passes | `signoff` on route 8 |
| placed cells | about 50,000 planned | 35,792 standard cells placed, 39,695 after the tree and repair; the specification corrects the planned size to this | route 8 |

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
| `signoff` | the sign-off checks, configured in `signoff/` |

The ASAP7 kit is read from the platform of the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`),
and the seven-metal technology is built from it under `build/`.

`make ci` is the test command and runs the checks that every change must pass: the reference model's
tests, the `signoff` checks `lock`, `design`, `bench`, `mutants` and `coverage`, the flow through
placement with its checks for unconstrained endpoints, constraints that match nothing, illegal macros and
open supplies, the early sign-off check on the placed design, and the check of the placed design against
the floorplan and scan targets. `make final` runs the flow to the routed, repaired and extracted
database and the GDS, and `make signoff` runs the whole `signoff` command on it and then the project's
own checks that `signoff` does not make (clock skew and insertion delay, worst-tile IR drop, four-state
reset simulation, scan shift through every chain, SLVT share, GDS layers, floorplan). `make model` runs
the Murphi models, which stay outside CI.

The specification, the interface specification and the design review are in `doc/`, and the run table
and the records of the runs are in `runs/`.
