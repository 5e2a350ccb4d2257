Runs
====

Each row is one run of the flow on the flat netlist of ``make synth`` at that time, from the
floorplan onwards. The rows from route 3 on give the figures after the repair stage where it ran,
extracted, setup at SS and hold at FF in the mode ``func``; the record of each run gives the
stages before it. Runs place 1 to 3 had no timing repair in placement, and runs
place 4 and 5 add ``repair_timing`` ahead of detailed placement. Timing is taken at the slow
corner (SS, 0.63 V, 100 C) in the mode ``func``, with the 5 % derates of
``constraints/func.sdc``, 10 % on the SRAMs, 27 ps of setup and 8 ps of hold uncertainty,
placement parasitics and ideal clocks. Hold before the clock tree is given for completeness
only. Overflow is the global router's total over M1 to M7 after detailed placement. The area
is that of the placed standard cells and taps, without the macros. Every slack on a path into
or out of an SRAM rests on its typical-only Liberty view and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place 1
     - 32,983 cells
     - placement and global route
     - -247.1
     - -31,926
     - -7.5
     - 0
     - not routed
     - 5,569
     - Placement timing of the first netlists
   * - place 2
     - 32,927 cells
     - placement and global route
     - -159.5
     - -9,450
     - -7.6
     - 0
     - not routed
     - 5,534
     - Placement timing of the first netlists
   * - place 3
     - 32,820 cells
     - placement and global route
     - -176.8
     - -25,406
     - -7.3
     - 0
     - not routed
     - 5,539
     - Floorplan, grid and scan of the first netlists; Placement timing of the first netlists
   * - place 4
     - 32,820 cells
     - placement with timing repair, global route
     - -12.5
     - -110
     - -7.3
     - 0
     - not routed
     - 5,550
     - Placement timing of the first netlists
   * - place 5
     - 32,841 cells
     - placement with timing repair, global route
     - -191.1
     - -4,704
     - -10.1
     - 0
     - not routed
     - 5,439
     - Placement timing of the first netlists
   * - place 6
     - 34,757 cells
     - placement with timing repair, global route
     - -17.4
     - -282
     - -7.4
     - 0
     - not routed
     - 5,465
     - Placement after the pipeline timing changes
   * - backend 1
     - place 5 netlist (34,410 cells)
     - routed, GDS, extracted
     - -306.3
     - -10,945
     - -10.1 (FF)
     - 0
     - 0
     - 5,870
     - First clock tree, routing and GDS
   * - route 2
     - place 6 (38,510 cells after the tree and repair)
     - routed, GDS, extracted
     - -41.8
     - -2,117
     - -9.4 (FF)
     - 0
     - 0
     - 5,900
     - Routed design of the current RTL
   * - route 3
     - RTL 3f3ac11, 35,731 placed cells, 39,246 instances with taps after repair
     - routed, repaired after extraction, GDS, extracted
     - -17.5
     - -26
     - +0.2 (FF)
     - 0
     - 0
     - 6,044
     - Route 3: separator clock gates and the repair after extraction
   * - route 4
     - route 3 placement
     - routed, repaired after extraction, extracted
     - -23.2
     - -65
     - +3.9 (FF)
     - 0
     - 0
     - 6,064
     - Route 4: clock routing on M5 to M7 and the clock gate balance
   * - route 5
     - RTL 3f3ac11, 35,748 placed cells, new grid
     - routed and extracted; repair stopped
     - -63.6
     - -697
     - -13.7 (FF)
     - 0
     - 0
     - 6,010
     - Route 5: the new power grid
   * - route 6
     - RTL 5d56949 (frozen), 35,773 placed cells, new grid
     - routed and extracted; repair stage unfinished
     - -31.3
     - -625
     - -6.4 (FF)
     - 0
     - 0
     - 6,039
     - Route 6: the frozen RTL
   * - route 7
     - RTL 5d56949 (frozen), placement of route 6, flow b7124d8
     - repaired, routed again, extracted, GDS, whole ``signoff``
     - -12.1
     - -15.7
     - +5.3 (FF)
     - 0
     - 0
     - 6,084
     - Route 7: clock gates at their registers; Whole sign-off of run route 7
   * - route 8
     - RTL 5d56949 (frozen), placement of route 6, flow 514800e
     - repaired, routed again, extracted, GDS, whole ``signoff``
     - +1.4
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 6,082
     - Route 8: scan inputs buffered; Whole sign-off of run route 8
   * - route 9
     - RTL 5d56949 (frozen), placement of route 8, flow e0d3b1f
     - repaired, routed again, extracted, GDS, whole ``signoff``
     - +5.7
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 6,087
     - Route 9: clock leaf buffers at their registers
   * - route 10
     - RTL 5d56949 (frozen), routed database of route 9, flow 29e6fb2
     - repaired, routed again, extracted, GDS, whole ``signoff`` (PASS)
     - +4.7
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 6,088
     - Route 10: electrical repair at both corners; Whole sign-off of run route 10
   * - route 11
     - RTL 5d56949 (frozen), clean clone, flow 29e6fb2
     - ``make signoff`` from synthesis: GDS, whole ``signoff`` (PASS), own checks (9 of 9)
     - +4.7
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 6,088
     - Route 11: make signoff from a clean clone
   * - paths 11
     - database of run route 11 (RTL 5d56949, flow 29e6fb2), report of f3a012b
     - ``make paths``: worst setup at SS and hold at FF by group in func and shift, extracted
     - +4.7
     - 0
     - +5.0 (FF)
     - as route 11
     - as route 11
     - 6,088
     - Paths of run route 11 by group
   * - views 11
     - database of run route 11 (RTL 5d56949, flow 29e6fb2), views of 2ece621
     - ``make views`` with ``views-check``: LEF, Liberty at SS, TT and FF, SPEF read-back, all pass
     - +4.7
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 6,088
     - Hand-off views of run route 11 and their checks; GDS of runs route 10 and route 11 compared
   * - faults 1
     - RTL 5d56949 (frozen), bench 52546ac; the crossing fault synthesizes its own netlist
     - ``signoff --only faults`` (6 of 6 caught), ``--only mutants`` (30 of 30, 18 of 20)
     - -
     - -
     - -
     - -
     - -
     - -
     - Planted faults; Mutants of the first passing bench
   * - route 13
     - RTL 5d56949 (frozen), clean clone of a trial branch whose build inputs equal those of 1e203e5 (flow of route 12 with the clock tree estimated as M5)
     - detailed routing, stopped at 37 router violations after 2 h 13 min
     - -6.5 (global route)
     - -20.1 (global route)
     - +0.0 (global route)
     - 0
     - not routed
     - not measured
     - Clock tree: where the insertion delay goes
   * - route 14
     - RTL 5d56949 (frozen), clean clone of a trial branch: flow of route 13 without the second M7 strap set (not on main)
     - detailed routing, stopped at 141 router violations after 51 min
     - -11.9 (global route)
     - -22.7 (global route)
     - -1.8 (global route, before repair)
     - 0
     - not routed
     - not measured
     - Clock tree: where the insertion delay goes
   * - route 12
     - RTL 5d56949 (frozen), clean clone of bbf1453, moved to 68786e1 before the repair stage
     - detailed routing (0 violations); repair stage stopped in its reroute at landing
     - -43.8 (routed, before repair)
     - -145.4 (routed, before repair)
     - -15.8 (FF, routed, before repair)
     - 0
     - 0 before repair
     - not measured
     - Route 12: the closure flow from a clean clone
   * - route 15
     - RTL 5d56949 (frozen), trial branch of f577248 without the feed-row M6 straps (not on main), stages 1 to 2 of route 13
     - detailed routing (1 violation); repair stage in two rounds run by hand, no GDS
     - +13.3 (after the second round)
     - 0
     - +8.0 (FF, both modes)
     - 0
     - 0 after the repair stage
     - 6,090
     - Route 15: the repair stage on a routed trial layout
   * - route 16
     - RTL 5d56949 (frozen), clean clone of 6a31503 (feed stubs), stages 1 to 2 of route 13
     - detailed routing, 1 violation after 64 iterations; stopped
     - -12.2 (global route)
     - not measured
     - -5.4 (FF, global route)
     - 0
     - 1
     - 6,123 (global route)
     - Route 16: the feed stubs with the tree builder's trunk
   * - route 17
     - RTL 5d56949 (frozen), clean clone of e5cc2f8 (clock spine), stages 1 to 6 of route 16, moved to f762e13 before the repair stage
     - detailed routing (0 violations); repair stage stopped in its router at 67 violations
     - -32.9 (routed, before repair)
     - -154.6 (routed, before repair)
     - -6.6 (FF, routed, before repair)
     - 0
     - 0 before repair
     - 6,099 (global route)
     - Route 17: the clock spine through detailed routing
   * - route 18
     - RTL 5d56949 (frozen), clean clone of b2eaaaa, stages 1 to 9 of route 17
     - GDS, extracted; ``signoff`` FAIL on one item (``electrical``, port buffer at ``scan_en``), own checks pass
     - +10.2
     - 0
     - +7.3 (FF, both modes)
     - 0
     - 0
     - 6,120
     - Route 18: the present flow through the repair stage
   * - route 19
     - RTL 5d56949 (frozen), clean clone of 3adb772 (port nets on buffers), ``make signoff`` from synthesis
     - GDS, extracted, two repair rounds; ``signoff`` FAIL only on the stale pending row of the port buffer item
     - +10.7
     - 0
     - +5.0 (FF, both modes)
     - 0
     - 0
     - 6,120
     - Route 19: port buffers kept through repair
   * - route 20
     - RTL 5d56949 (frozen), clone of 14534a1 (third repair round of dfcbea9), stages 1 to the second repair round of route 19
     - GDS, extracted; ``signoff`` PASS (29 checks), 10 of 10 steps of ``make signoff`` pass; release run PASS (30 checks)
     - +10.7
     - 0
     - +7.3 (FF, both modes)
     - 0
     - 0
     - 6,120
     - Route 20: signed-off layout of release 1.0
   * - eco 1
     - database of route 20 with the guard range ECO (commit 77c8f95), patched RTL synthesized to 33,314 cells
     - two cells added, seven nets rerouted, extracted, GDS; ``signoff`` with the ECO's configuration FAIL on the configuration only (frozen exception, power run name, record), then frozen, power and ir PASS
     - +10.7
     - 0
     - +7.3 (FF, both modes)
     - 0
     - 0
     - 6,120
     - ECO 1: guard ranges on the database of run route 20
   * - route 21
     - RTL 5d56949 (frozen), clean clone of 78bc741 with an empty build folder, moved forward to 00d5bae during its stages
     - ``make signoff`` of release 1.0 from synthesis: GDS equal to route 20's, ``signoff`` PASS (30 checks, record 21 of 21), 10 of 10 steps pass
     - +10.7
     - 0
     - +7.3 (FF, both modes)
     - 0
     - 0
     - 6,120
     - Route 21: release 1.0 rebuilt from an empty build folder
   * - eco 2
     - database of route 21 with the guard range ECO, commit 00d5bae, patched RTL synthesized to 33,314 cells
     - ``make signoff SIGNOFF_FLAGS=--record``: ``signoff`` PASS with the ECO's configuration (30 checks), own checks 10 of 10 pass; release run PASS (31 checks, record 21 of 21)
     - +10.7
     - 0
     - +7.3 (FF, both modes)
     - 0
     - 0
     - 6,120
     - Release 1.1
   * - route 22
     - RTL 5d56949 (frozen), clean clone of 3fb653e with an empty build folder, moved forward to b370b73 before sign-off
     - ``make eco-layout`` from synthesis, then ``make signoff`` of release 1.1 with the shift-mode clock check: ``signoff`` PASS (30 checks, record 21 of 21; lock run on its own, PASS), 10 of 10 steps pass
     - +10.7
     - 0
     - +7.3 (FF, both modes)
     - 0
     - 0
     - 6,120
     - Route 22: release 1.1 rebuilt from an empty build folder
