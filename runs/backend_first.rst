First clock tree, routing and GDS
=================================

This run took a copy of the placed database of ``make place`` (34,410 standard cells, 5,210 um2,
13.0 % SLVT) through ``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` to a routed
database and a GDS. The placed design missed setup by 191.1 ps at SS with ideal clocks (TNS
-4,704 ps). Timing below is in the mode ``func``, with the 5 % derates, 10 % on the SRAMs and
the specification's uncertainties. Figures before routing rest on estimated parasitics and the
final ones on the extracted SPEF. Every slack on an SRAM path rests on the SRAMs' typical-only
view and is an estimate.

Clock structure
---------------

Ten tap buffers (BUFx16f) stand in the channels between facing pin edges, one in each, at the
height of the SRAM clock pins. Each flop and clock gate is moved to the tap nearest in x, the
engine in the south band and the leaf middle in the north band included. The tree builder then
makes the trunk from the west port to the taps and the tree below each tap and gate. The 19 SRAM
clock gates are kept off the clock while the tree is built and are hung on it afterwards.

Two things had to be changed before the tree was usable, and a third step places the SRAM clocks.

* The wrapper's ICGx1 drives an SRAM clock pin of 25 fF. In the first trial it took 172.7 ps at
  SS (``lookup.l2_ram_0.gate.gate/GCLK``), so no SRAM clock could be brought ahead of its
  registers. Every clock gate is now swapped to ICGx4, which takes 56.6 ps into
  ``lookup.leaf_ram_4.macro/clk``.
* The tree builder left the taps' mean register arrivals 93 ps apart (520.8 to 613.6 ps at SS).
  A balance step puts delay buffers ahead of every early tap until all are within 12 ps of the
  latest. The first version of this step read arrivals after editing the database and reported
  the taps within 18 ps of each other, while a fresh estimate showed them 160 ps apart, because the
  parasitic estimate does not follow such edits. The step now estimates afresh every round.
* Each SRAM clock gate is hung on the tree driver within 40 um that brings the SRAM clock closest
  to 40 ps ahead of the mean clock of the registers that drive its inputs.

.. code-block:: text

   tap            x_um    sinks  before_ps   after_ps   delays
   clk_tap_0     23.61      486      527.3      694.0        7
   clk_tap_1    106.41     2242      520.8      687.7        7
   clk_tap_2    161.44     1214      613.6      682.6        3
   clk_tap_3    214.98      387      594.4      687.9        4
   clk_tap_6    373.80     1426      570.5      690.1        5
   clk_tap_9    530.43        2      533.0      697.6        7

The balance costs insertion delay: all taps are raised to the latest, so the mean register
arrival at SS went from about 560 ps to 692 ps. With each corner loaded alone, the register clocks
measure as follows after the tree (estimated parasitics) and on the final layout (extracted).

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - register insertion (ps)
     - register skew (ps)
     - SRAM clocks, mean (ps)
   * - clock tree
     - SS
     - 669 to 721, mean 692
     - 52
     - 653
   * - clock tree
     - FF
     - 421 to 469, mean 443
     - 48
     - 415
   * - final
     - SS
     - 668 to 735, mean 698
     - 67
     - 654
   * - final
     - FF
     - 430 to 479, mean 454
     - 49
     - 423

``ring_clk`` has 136 registers within 8 ps of each other at about 100 ps (SS).

Fifteen SRAM clocks came 26 to 49 ps ahead of their registers. Those of ``l2_ram_0``, ``l2_ram_1``
and ``l3_ram_b0`` came 2 to 5 ps after them and that of ``l3_ram_a0`` 74 ps ahead. Why the chooser
missed on these four was not traced. Both gates of ``clk_tap_9`` moved to the net of its last delay
buffer, which left the tap itself without a load in the routed database. ``flow/cts.tcl`` now
removes clock buffers without a load after the SRAM gates are placed, which this run did not have.

Timing repair
-------------

After the tree, ``repair_timing`` resized 1,564 cells, added 52 buffers and inserted 2,351 hold
buffers. The first hold endpoint was ``lookup.stage0_offset[0]`` at -109 ps, an input path. At
global route it resized 496 cells and added 199 hold buffers. Incremental global routing after
that repair first stopped with

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (296, 179) usage=65535 limit=3400

while 68 clock nets kept the tree builder's non-default rules. With those rules removed ahead of
global routing, the same repair finished and the router left no overflow. Detailed routing took
25 minutes on six threads and ended clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28150.
   [INFO DRT-0199]   Number of violations = 7106.
   [INFO DRT-0199]   Number of violations = 6005.
   [INFO DRT-0199]   Number of violations = 466.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - area (um2)
   * - placement, ideal clocks
     - -191.1
     - -4,704
     - -10.1
     - 0
     - not routed
     - 32,276
   * - clock tree, before repair
     - -349.3
     - -28,704
     - -109.3
     - not routed
     - not routed
     - not reported
   * - clock tree, after repair
     - -274.0
     - -9,281
     - 1.7
     - not routed
     - not routed
     - 32,672
   * - global route, after repair
     - -300.4
     - -13,989
     - 0.9
     - 0
     - not routed
     - 32,707
   * - final, extracted
     - -306.3
     - -10,945
     - -10.1
     - 0
     - 0
     - 32,707

Areas include the macros (26,837 um2). The final slacks are those of each corner loaded alone.
The GDS has 188 cells on 38 layers, and ``flow/check_gds_layers.py`` found no shape on M8, M9,
V7 or V8. The routed layout, without the supply nets:

.. image:: backend_first.png
   :width: 100%

What still fails
----------------

Three groups of endpoints fail setup, and none of them comes from the tree's skew.

* ``rst_n`` to ``core_reset_sync.release_sync.stage1`` (about -306 ps at the end). The input delay
  of ``rst_n`` is counted from the mean register clock, which the reference adds as 732.7 ps of
  latency at global route, and the ``set_max_delay -ignore_clock_latency`` of 909 ps is then held
  against the whole sum. The bound is missed by the insertion delay itself, whatever the path.

  .. code-block:: text

                           363.6 1096.3 ^ input external delay
          1    3.0   17.5    5.4 1101.6 ^ rst_n (in)
          2   36.9   20.7   21.6 1123.2 ^ wire1909/Y (BUFx16f_ASAP7_75t_SL)
                    138.5   45.8 1169.0 ^ core_reset_sync.release_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           909.0  909.0   max_delay
                                 -300.4   slack (VIOLATED)

* ``lk_req_*`` to the 31 ``lookup.root.above`` registers (about -306 ps at the end). The root
  compare runs in the request cycle behind 40 % of the period of input delay, and the path has 20
  cells after the port.
* ``upd_req_data`` to the ``engine.cmd_*`` registers (-53 to -38 ps after the tree),
  ``upd_rsp_tag`` (-17 ps) and ``lk_req_ready`` (-10 ps). Port budgets count from the late mean
  arrival and the capture clock takes the early derate, so an insertion delay of 692 ps costs
  these paths about 70 ps.

Hold failed after extraction by up to 10.1 ps at FF and 6.4 ps at SS, from ``lookup.stage0_key``
into root separators behind the root key gate, from ``acc_wdata`` into ``l2_ram_1`` and into
response queue entries behind their gates. The repair at global route had left +0.9 ps on
estimated parasitics. No repair was run on the extracted layout.

Not run
-------

The mode ``shift`` was not timed, ``signoff`` was not run on the result, and the SLVT share was
not counted on the routed database. The antenna check in this run took 13 minutes and found no
violation, since the ASAP7 technology LEF states no antenna rules, and it has been left out of
``flow/route.tcl`` since.
