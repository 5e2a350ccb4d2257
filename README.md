# Sheema-RST

Sheema-RST is the range-based segment translator of one 400G port of a memory-fabric SmartNIC. It
translates a 48-bit fabric address into a remote node and a remote address by searching a table of up to
3,072 ranges, held as a pipelined B+-tree in 19 SRAM macros, at one lookup per cycle at 1.1 GHz. The
block is built on ASAP7 with the metal stack cut to M7.

![routed layout, run route 7](runs/route_7.png)

The picture is the routed design of run route 7: the request register and the 31-key root at the west
end, then the L1, L2 and L3 macros and the twelve leaf banks in pipeline order, with the lookup pins on
the north edge and the update, ring and scan pins on the south edge.

## Status

The design is not signed off. The RTL, the testbench and the flow to a routed, repaired and
extracted GDS are complete at full size. The last whole `signoff` run was made on run route 7, the
frozen RTL with the new grid, and ends SIGNOFF OPEN: 25 checks pass, among them hold in both modes
at every corner, static IR drop, equivalence with the RTL, DRC, LVS, crossings, power, gate-level
simulation, coverage and mutants. It misses setup by 12.1 ps on 3 endpoints (the root compare into
the L1 address), the clock pin slew limit of 60 ps at TT on 86 register clock pins (77.3 ps, in the
root separators' gated branches), and the 320 ps slew limit at FF by 9.3 ps on the 20 loads of one
update engine net. Every miss stands in `signoff/pending`, and `runs/signoff.csv` holds the run's
figures. Route 7 was built by the flow of commit b7124d8. The flow of this commit adds a buffer at
each scan input (run route 8) and moves the clock tree's leaf buffers to their registers, which
brought the estimated clock pin slew at TT from 69.6 ps to 54.9 ps at the tree stage (run route 9).
No run of this flow has reached `signoff` yet.

The RTL is frozen at commit 5d56949. The outline at freeze is a die of 559.872 x 114.480 um
(64,094 um2) around a core of 555.552 x 110.160 um, at 52.0% starting utilization, 5:1, long axis
east-west.

| target (statement of work) | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, setup | 909 ps, 0 ps slack | -12.1 ps on 3 of 15,313 endpoints (root key into the L1 address), TNS -15.7 ps | `signoff` on route 7, b7124d8 |
| hold at SS and FF, both modes | 0 ps slack | met; worst +5.3 ps | `signoff` on route 7, b7124d8 |
| ring clock, scan shift clock | 5 ns, 10 ns | met in `func` and `shift` at every corner | `signoff` on route 7, b7124d8 |
| lookup rate | 1.1 G lookups/s | 1000 lookups per 1,000 cycles, 1.1 G/s at 909 ps | bench `test=workload`, 5d56949 |
| lookup latency without contention | at most 13 cycles | 13 cycles | bench `test=workload`, 5d56949 |
| port budgets (lookup 40%, update 50%, ring 45%) | as stated | in both SDC files; `signoff` sdc passes | `signoff` on route 7 |
| registers on port paths | within 5% of the period of their mean | met at every corner; `signoff` clocks passes this item | `signoff` on route 7 |
| clock pin slew at TT (`signoff` limit) | 60 ps | 77.3 ps on 86 of 6,291 register clock pins | `signoff` on route 7 |
| modes, full scan, clock gating | func and shift | 9 chains (8 on `clk`, 1 on `ring_clk`), 6,291 flops, each shifted through by the own check; 65 clock gates, among them one for each of the 31 root separators and one for each SRAM | route 7 |
| SLVT share | at most 35% | 8.7% (3,463 of 39,722 cells) | route 7 |
| outline and utilization | 5:1, 52% | die 559.872 x 114.480 um, core 555.552 x 110.160 um, 52.0% at the floorplan | frozen RTL, 5d56949 |
| pin edges, macro order and orientation | as planned | 561 checks pass | CI, check_floorplan |
| layers M1 to M7 only | no M8, M9, V7, V8 | no shape above M7 in the GDS; router violations 0 | route 7 |
| static IR drop per rail | 3% | 2.36% VDD, 2.39% VSS at TT with the workload's power (estimate); the own worst-tile report reads 2.43% on VSS | `signoff` on route 7; grid of c26188b |
| DRC and LVS | no class beyond a stock block's | DRC passes, LVS passes | `signoff` on route 7 |
| placed cells | about 50,000 planned | 35,783 standard cells placed, 39,722 after the tree and repair; the specification corrects the planned size to this | route 7 |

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
