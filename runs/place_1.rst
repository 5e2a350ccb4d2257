Placement timing of the first netlists
======================================

Runs place 1 to 3 placed three successive netlists of ``make synth`` with taps,
timing-driven global placement, scan stitching, ``repair_design`` and detailed placement.
They missed the placement target of -45 ps by 115 to 200 ps. Run place 4 repeated place 3's
netlist (32,820 instances) with ``repair_timing -setup`` ahead of detailed placement, which
is now part of ``flow/place.tcl``. Run place 5 ran the same flow from an empty build folder
on the next netlist (32,841 instances), in which the root compare moved ahead of the request
register. All figures are at SS with OCV, uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - worst group
   * - place 1
     - -247.1
     - -31,926
     - not counted
     - ``engine.root_sep_lo``
   * - place 2
     - -159.5
     - -9,450
     - 181
     - ``lookup.l1_ram``
   * - place 3
     - -176.8
     - -25,406
     - 354
     - ``engine.partner_addr``
   * - place 4, before timing repair
     - -174.4
     - -24,992
     - 351
     - ``engine.partner_addr``
   * - place 4, after timing repair
     - -12.5
     - -110
     - 15
     - ``engine.next_base``
   * - place 5, before timing repair
     - -328.0
     - -19,911
     - 336
     - ``lookup.root``
   * - place 5, after timing repair
     - -191.1
     - -4,704
     - 33
     - ``lookup.root``

Long paths
----------

``build/pnr/reports/place_groups.txt`` groups the failing endpoints by unit and register
before timing repair. In place 4 they fall into four kinds.

.. code-block:: text

   group                                            endpoints   worst_ps       tns_ps
   engine.partner_addr                                     12     -174.4      -1482.8
   top.acc_addr                                            12     -166.8      -1727.8
   lookup.l1_ram                                            6     -148.7       -861.9
   lookup.l3_ram_a0                                        10     -144.8      -1198.9
   engine.next_base                                        32     -135.9      -2762.2
   lookup.stage1_l1_addr                                    6     -121.6       -661.2
   lookup.stage5_l3_addr                                    9     -120.7       -870.0
   engine.sep_up_l1                                        32     -111.7      -1911.3
   lookup.l2_ram_0                                          8     -100.5       -712.6

* Update engine, -174 ps. Paths start at a bit of ``engine.pass``, whose decode (one OR3)
  drives about 70 loads through four buffers, 147 ps on the last one, and then ten levels of
  AND-OR logic into ``partner_addr``, ``acc_addr``, ``next_base``, ``override_sep`` and the
  ``sep_up_`` registers. A registered one-hot decode of the engine's step would remove the
  buffer tree from these paths.
* Root compare, -149 ps. From ``lookup.root.separators`` through about 25 cells (31 compares,
  the index encode and the pointer select) to the address pins of ``l1_ram``.
* L2 compare, -145 ps. From ``lookup.stage4_key`` through about 26 cells to the address pins and
  bank enables of the four L3 macros. The 32-bit compares are mapped as ripple chains of
  MAJ cells, six in series in place 1.
* L1 compare, -100 ps. The same structure ahead of the L2 address.

In place 1 the worst path also crossed the strip. The root's separator tap reached the
engine's ``root_sep_lo`` register through a buffered net of 29 loads that runs from the west
end to the engine beside the L2 and L3 channels, and the gate at its far end took 154 ps.
The later netlists no longer show that path among the worst.

In place 5 the root compares the key of the incoming request against every separator in the
request cycle and registers the results in ``lookup.root.above``. Those paths start at the
``lk_req_`` inputs after the 40 % input budget (364 ps) and pass about 20 cells, so 494 ps
is left for a 32-bit compare and its select after uncertainty and setup. Timing repair
brings them only to -191 ps. The plan's request register at edge 0 ahead of the root compare
removes the port budget from these paths.

Timing repair
-------------

``repair_timing`` resized 801 cells (575 of them to a faster threshold voltage), cloned 7 and
swapped pins on 119. The standard-cell area grew by 0.2 %, and SLVT cells are 8.4 % of the
35,217 placed cells. The 15 endpoints that still fail are in the engine, from
``engine.pass[13]`` to ``engine.next_base[1]`` (-12.5 ps) and from ``engine.leaf_base`` to
``acc_wdata`` (-10.4 ps). The resizing hides the logic depth above rather than removing it,
so the long paths stay open for the RTL.

Congestion
----------

Global routing after detailed placement in place 4 found no overflow on any layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1418056        246085           17.35%             0 /  0 /  0
   M3             1707398        229428           13.44%             0 /  0 /  0
   M4             1334545        156308           11.71%             0 /  0 /  0
   M5             1643257         65099            3.96%             0 /  0 /  0
   M6             1491444        363978           24.40%             0 /  0 /  0
   M7             1536147          3439            0.22%             0 /  0 /  0
   Total          9130847       1064337           11.66%             0 /  0 /  0

The placed cut report's worst cut is ``l3_ram_a0`` at 62.5 % of the free M6 tracks over the
macro, against the limit of 70 %. In place 5 the cut at ``l2_ram_1`` reaches 72.0 % (1,393
crossing wires), over the limit, while global routing still finds no overflow.

Not run
-------

No clock tree was built, so the SRAM clock advance of the plan and hold repair are not
judged yet. Only the mode ``func`` at the slow corner was timed. The fast corner and the
mode ``shift`` were not run.
