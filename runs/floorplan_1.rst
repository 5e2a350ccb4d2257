Floorplan, grid and scan of the first netlists
==============================================

The floorplan was built by ``make floorplan`` on the netlist of runs place 3 and 4 (32,820
instances). The two earlier netlists moved the macro row by about 1 um at most, so this record
stands for all four runs.

Outline
-------

``flow/floorplan.py`` sizes the core from the cell area after scan replacement and the macro
area at 52 % and 5:1. The netlist has less logic than the plan's 7,000 um2, so the core is
lower than the planned 114 um and the bands are 13 um instead of 15 um.

.. code-block:: text

   standard cells after scan replacement      4985.6 um2 (scan flops add 458.3)
   macros                                    26836.7 um2
   core                                   555.120 x 110.160 um, aspect 5.04
   die                                    559.440 x 114.480 um
   utilization                            52.04 %
   bands                                  south 13.06 um, north 13.10 um

Both macro LEFs carry every signal pin on the west edge at M4, so a macro whose pins face
west stands in R0 and one whose pins face east in MY. Each channel's width is its share of
the free length in proportion to the cell area that the netlist graph puts next to its
macros, with a floor of 18.54 um. That floor leaves a row of 14 um between the 2.16 um halos,
so every row beside a macro holds taps.

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - logic (um2)
   * - west end
     - 46.58
     - 2,568.5
   * - L2
     - 22.53
     - 370.9
   * - L3 low
     - 19.24
     - 68.5
   * - L3 high
     - 19.13
     - 57.8
   * - leaf 0 to 5
     - 20.05, 19.02, 18.64, 18.64, 18.54, 18.54
     - 144.3, 48.8, 11.6, 14.4, 3.7, 3.9

The leaf channels hold almost nothing, because the leaf read data goes straight to the
bank mux in the north band and no two-bank mux stage sits beside the leaf macros. The north
band holds 570.4 um2 and the south band 664.6 um2 by the same count.

Power grid
----------

``flow/pdn.tcl`` puts 0.288 um M6 straps 4.32 um apart a net and 0.544 um M7 straps 9.984 um
apart a net. The M6 straps take 306 of the 1,721 M6 tracks across the core (17.8 %). Every
macro gets at least six M5 straps a net, with at least 654 M4 to M5 vias a net. ``check_power_grid``
finds both nets connected. The feed points are 22 a net, on M7 at 25 um plus every 50 um for
VDD and 50 um plus every 50 um for VSS, each within 0.5 um of its planned place, at a quarter
and three quarters of the core height.

Lengthwise wires
----------------

The floorplan's cut report estimates the crossing wires from a one-dimensional relaxation of
the netlist, and ``make place`` repeats it on the placed cells (``cuts_placed.txt``). The
estimate overstates the cuts next to the west end, where it gathers the root logic. The
placed design of place 3 stays within the limit at every cut. The next netlist (place 5)
reaches 72.0 % at ``l2_ram_1``, over the limit.

.. list-table::
   :header-rows: 1

   * - cut
     - planned crossing
     - planned share
     - placed crossing
     - placed share
   * - ``l2_ram_0``
     - 2,143
     - 141.5 %
     - 1,007
     - 36.2 %
   * - ``l2_ram_1``
     - 1,783
     - 108.2 %
     - 1,285
     - 62.0 %
   * - ``l3_ram_a0``
     - 1,383
     - 71.1 %
     - 1,290
     - 62.5 %
   * - ``leaf_ram_5``
     - 1,325
     - 65.7 %
     - 806
     - 17.6 %

The share is the part of the crossing wires that exceeds 70 % of the M4 and M6 tracks above
and below the macro, taken against the M6 tracks over the macro that the straps leave (1,079
at 84 um). Global routing after placement confirms the placed figure with no overflow on any
layer and 24.0 % of M6 in use.

Scan
----

``flow/scan.py`` replaced 6,287 flops by their SDFH twins after the floorplan and, after global
placement, stitched eight chains of 768 or 769 flops on ``clk`` and one of 136 on
``ring_clk``. The shift path goes from each flop's QN to the next SI, so the data inverts at
every stage. ``build/pnr/reports/chains.txt`` lists every chain in shift order. On place 5,
``make scan-shift`` shifted through all nine chains (6,289 flops) and passed.

Checks
------

``make check-floorplan`` passed on the placed databases of place 3 and place 4:

.. code-block:: text

   check_floorplan: 561 passed, 0 failed

On a copy of place 3 with ``l2_ram_0`` turned to R0 and one ring flop moved to the head of
chain 0 it failed, with exit status 1:

.. code-block:: text

   FAIL l2_ram_0 orientation: R0 puts the pins west
   FAIL l2_ram_0 fixed: PLACED
   FAIL chain 0 connected: 2 breaks, first ['ring.node.buffer_data\\[5\\]$_DFFE_PP_']
   FAIL chain 0 within clk: 1 flops elsewhere, first ['ring.node.buffer_data\\[5\\]$_DFFE_PP_']
   FAIL chain 8 connected: 1 breaks, first ['ring.node.buffer_data\\[7\\]$_DFFE_PP_']
   check_floorplan: 556 passed, 5 failed

Without the chain list it stops with ``check_floorplan: missing .../reports/chains.txt``.
``signoff run --early build/pnr/6_place.odb`` on place 3 gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passed.

Not run
-------

Static IR drop was not analyzed, so the grid is not yet shown to meet 3 % with these feed
points. Nothing was routed, so no DRC count exists.
