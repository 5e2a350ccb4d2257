# Sheema-RST

Sheema-RST is the range-based segment translator of one 400G port of a memory-fabric SmartNIC. It
translates a 48-bit fabric address into a remote node and a remote address by searching a table of up to
3,072 ranges, held as a pipelined B+-tree in 19 SRAM macros, at one lookup per cycle at 1.1 GHz. The
block is built on ASAP7 with the metal stack cut to M7.

![placed layout, run place 6](runs/place_6.png)

The picture is the placed design of run place 6: the request register and the 31-key root at the west
end, then the L1, L2 and L3 macros and the twelve leaf banks in pipeline order, with the lookup pins on
the north edge and the update, ring and scan pins on the south edge.

## Status

The design is not signed off. The RTL, the testbench and the flow through placement are complete at
full size, and placement meets its timing target with ideal clocks. The clock tree, routing and the GDS
run (run route 2) and miss setup by 41.8 ps and hold by 9.4 ps after extraction. A partial `signoff`
run on that database failed on clock port skew and left slack and electrical open (run route 2), the
whole run has been made only on an older routed database (run backend 1), and every miss stands in
`signoff/pending`.

| target (statement of work) | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps | placed WNS -17.4 ps (ideal clocks); routed and extracted WNS -41.8 ps, TNS -2,117 ps | place 6 and route 2, 3eead6c |
| hold at FF | 0 ps slack | routed and extracted -9.4 ps | route 2, 3eead6c |
| ring clock, scan shift clock | 5 ns, 10 ns | constrained; not timed after the clock tree | open |
| lookup rate | 1.1 G lookups/s | 1000 lookups per 1,000 cycles, 1.1 G/s at 909 ps | bench `test=workload`, 9e11b87 |
| lookup latency without contention | at most 13 cycles | 13 cycles | bench `test=workload`, 9e11b87 |
| port budgets (lookup 40%, update 50%, ring 45%) | as stated | in both SDC files; the early sign-off check passes | CI, 9e11b87 |
| modes, full scan, clock gating | func and shift | 9 chains (8 on `clk`, 1 on `ring_clk`), 6,260 flops; 35 clock gates | place 6, 3eead6c |
| SLVT share | at most 35% | 9.4% of 38,510 cells after routing | route 2, 3eead6c |
| outline and utilization | 5:1, 52% | core 554.7 x 110.2 um, 52.0% | place 6, 3eead6c |
| pin edges, macro order and orientation | as planned | 561 checks pass | CI, 9e11b87 |
| layers M1 to M7 only | no M8, M9, V7, V8 | no shape above M7 in the GDS; router violations 0 | route 2, 3eead6c |
| static IR drop per rail | 3% | 3.23% VDD, 3.30% VSS at TT with the workload's power | signoff on backend 1 (older netlist) |
| DRC and LVS | no class beyond a stock block's | pass on the older routed database | signoff on backend 1 |
| placed cells | about 50,000 planned | 34,757 standard cells; the plan's size is corrected to this | place 6, 3eead6c |

Figures that rest on the SRAMs' typical-only Liberty view are estimates.

## Building and testing

The project needs these tools on the path:

| tool | used for |
|---|---|
| GNU make | every target |
| Yosys, with its built-in `read_slang` | synthesis |
| OpenROAD, with its Python and OpenDB | floorplan, power grid, scan, placement and routing |
| Verilator | the testbench |
| Icarus Verilog | the four-state reset simulation and the scan shift simulation |
| KLayout, with its Python module | the GDS layer check |
| Python 3.11 and pytest | the reference model, its tests and the bench vectors |
| Rumur | the Murphi models |
| `signoff` | the sign-off checks, configured in `signoff/` |

The ASAP7 kit is read from the platform of the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`),
and the seven-metal technology is built from it under `build/`.

`make ci` is the test command and runs the checks that every change must pass: the reference model's
tests, the `signoff` checks `lock`, `design`, `bench`, `mutants` and `coverage` (99.5% of lines and of branches), the flow through placement with
its checks for unconstrained endpoints, constraints that match nothing, illegal macros and open supplies,
the early sign-off check on the placed design, and the check of the placed design against the floorplan
and scan targets. It took 13 minutes on a clean checkout before the mutants joined. `make model` runs the
Murphi models, which stay outside CI. `make four-state`, `make scan-shift` and `make slvt` run the
project's own checks that `signoff` does not make.

The specification, the interface specification and the design review are in `doc/`, and the run table
and the records of the runs are in `runs/`.
