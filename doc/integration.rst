=======================================
Sheema-RST chip integration reference
=======================================

``sheema_rst`` is the range translator of one 400G port, a strip of 559.872 x 114.480 um on the
seven-metal stack that a chip places twice. This manual gives what a chip needs to place, clock, power,
reset and test it. The ports and their behaviour are specified in the Sheema-RST interface
specification and the design in the Sheema-RST specification.

The figures are those of run route 20, the signed-off layout of release 1.0, and each names the report
that gives it. Run route 20 is the flow of commit dfcbea9. Its stages from synthesis to the second
repair round came from run route 19, a clean clone of commit 3adb772 with the same inputs, and only
the third repair round and the final stage ran on the flow of dfcbea9.

Views
=====

``make views`` writes the views into ``build/views`` from the final database ``build/pnr/10_final.odb``
and its extraction ``build/pnr/10_final.spef``, then runs their checks (``make views-check``, below).
It only reads the layout. In a build where the layout's prerequisites look newer than the final
database, hold the layout old (``make -o build/pnr/10_final.odb -o build/pnr/10_final.gds views``)
rather than rebuild it. Nothing in ``build/views`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``sheema_rst.lef``
     - Abstract: outline, the signal pins, VDD and VSS as their M7 straps, and an obstruction over
       the block on every layer from M1 to M7 (``write_abstract_lef -bloat_occupied_layers``). It also
       carries obstructions on the threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN,
       SLVTP), which hold no metal.
   * - ``sheema_rst_SS.lib``, ``sheema_rst_TT.lib``, ``sheema_rst_FF.lib``
     - Timing models of the mode ``func`` at SS (0.63 V, 100 C), TT (0.70 V) and FF, one cell
       ``sheema_rst``: setup and hold at each input (scalar, for an ideal input edge), clock to output
       at each output (by output load), and the clock tree paths of ``clk`` and ``ring_clk``.
   * - ``sheema_rst.v``
     - Netlist of the final database, without the fill, decap and tap cells (the GDS keeps them).
   * - ``sheema_rst_SS.spef``, ``sheema_rst_TT.spef``, ``sheema_rst_FF.spef``
     - Parasitics. The kit gives one RC corner only (see SPEF below), so these three files are the same
       extraction under three names.
   * - ``sheema_rst.gds``
     - Layout on the seven-metal stack. The SRAMs are empty cells: the kit has no layout for them.
   * - ``func.sdc``, ``shift.sdc``
     - The constraints of the two modes as signed off, copied from ``constraints/``. Both source
       ``/opt/signoff/sdc.tcl``, the sign-off tool's procedures that place the port delays at the mean
       register clock arrival; a chip flow without that file must replace those lines (see Port budgets).
   * - ``README.txt``
     - The list above in short, with the statement on the SPEF corners.

Views of release 1.1
--------------------

Release 1.1 is an ECO on the database of release 1.0, and ``make eco-views`` writes its views into
``build/eco/views`` from ``build/eco/pnr/11_guard.odb`` and its extraction, with the same checks. Run
eco 1 compared them with the views of run route 20:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - change in release 1.1
   * - ``sheema_rst.v``
     - Two cells (``guard_permission_nand``, a NAND4, and ``guard_enable_and``, an AND2), their two
       nets, and one input of the leaf check moved to the new AND2.
   * - ``sheema_rst_SS.spef``, ``sheema_rst_TT.spef``, ``sheema_rst_FF.spef``
     - The seven rerouted nets and the two new ones, and the coupling of 335 nets beside them (the
       largest change 3.5 fF, on a net that ran beside the old M6 wire of the empty flag).
   * - ``sheema_rst_SS.lib``, ``sheema_rst_TT.lib``, ``sheema_rst_FF.lib``
     - The cell area, and table values that move by at most 0.010 ps at SS, 0.007 ps at TT and 0.005 ps
       at FF. Pins, arcs and limits are unchanged.
   * - ``sheema_rst.gds``
     - Shapes at three places (the empty flag's output, the two new cells, the leaf check's AND3), listed
       by ``make eco-gds-diff``.
   * - ``sheema_rst.lef``, ``func.sdc``, ``shift.sdc``
     - Unchanged.

A chip that integrated release 1.0 therefore needs the new netlist, SPEF, Liberty and GDS, and keeps its
floorplan, pins, power connection and constraints. The other figures of this manual hold for release
1.1 as well, since the ECO moves no cell and changes no clock or power net.

How the timing models are made
------------------------------

Each corner's model is written by ``write_timing_model`` in an OpenROAD session that loads that corner
alone: with several corners loaded, the fast model was given the slow clock to output delays. The
constraints are ``constraints/func.sdc`` without ``set_driving_cell`` and without ``set_load``: the
model writer counts the driving cell of the clock port into every arc, and it counted the 8 fF load of
the constraints into every output table on top of the table's own load index, which made each clock
to output about 20 ps too slow at SS.

``write_timing_model`` also leaves out the timing derates of the constraints (5% on cells and nets,
10% on the SRAMs). Against flat timing with the derates, its setup and hold at the inputs were
optimistic at SS by up to 38 ps on the ``clk`` ports and 21 ps on the ``ring_clk`` ports, and its
clock to output up to 42 ps fast (``flow/views_lib.py check`` on the raw models of run route 20). So
each raw model is calibrated (``flow/views_lib.py calibrate``): the flat port timing of the corner is
measured in a session of its own (``flow/views_flat.tcl``), every setup and hold value is set to it,
and each clock to output table is scaled by the ratio of flat to model delay at 8 fF. The block's
on-chip variation is therefore in the models. **A chip-level timing run must not derate the arcs of
``sheema_rst`` again**, for example by ``set_timing_derate -cell_delay 1.0`` on its instances. The
output transition tables and the clock tree paths (``min_clock_tree_path``, ``max_clock_tree_path``)
are as the model writer gave them, that is without derates.

The setup and hold values hold for an ideal (zero-slew) edge at the block's input pin and a clock edge
at the ``clk`` or ``ring_clk`` pin; they are scalar and do not follow the chip's input slew. The supply
pins VDD and VSS appear in the models as plain input pins without arcs, as the model writer writes
them; a chip flow that reads the supplies from the LEF or netlist can ignore them there.

SPEF
----

The platform's extraction rules (``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``) hold a single
model, ``DensityModel 0``: one RC corner. ``flow/finish.tcl`` extracts one SPEF with them, and sign-off
times both SS and FF on that one SPEF. **The kit gives no RC corners**, so ``sheema_rst_SS.spef``,
``sheema_rst_TT.spef`` and ``sheema_rst_FF.spef`` are byte-identical copies of that one extraction; the
corners of this block differ in their cell libraries only. A chip that has its own RC corners must
extract the block again with them.

Checks of the views
-------------------

``make views-check`` runs after every ``make views`` and is a step of ``make signoff``
(``SIGNOFF_STEPS``). Each part fails with a non-zero exit on a missing file, a line that it does not
parse or a missing section, and prints ``PASS`` or ``FAIL`` with the reason. Reports go to
``build/views_checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - fails unless
     - report
   * - ``flow/check_views_lef.py``
     - the LEF holds one macro whose size equals the DEF's die area, with origin 0 0; its pins equal the
       DEF's pins by name, direction, layer and shape; its obstructions and pins cover all metal of the
       block on M1 to M7 (every shape of the GDS on those layers, and each SRAM's footprint on the
       layers of its LEF); and it names no layer above M7 of the kit's full stack, nor one that the
       kit does not know
     - ``lef.txt``
   * - ``flow/views_lib.py check``
     - every setup and hold at the inputs and every clock to output at the outputs (at 8 fF) of each
       corner's model lies within 3 ps of flat timing of the final database at that corner, measured
       in one OpenROAD session per corner with the corner's SPEF from the views, and model and design
       have the same ports and arcs
     - ``lib_SS.txt``, ``lib_TT.txt``, ``lib_FF.txt``: a table of every arc (model, flat, difference)
   * - ``flow/check_views_spef.py``
     - each SPEF parses (header, name map, ports, every net with its connections, capacitances and
       resistances, closed by ``*END``) and, read back into the final database in that corner's session,
       leaves no driver with a load unannotated and none partly annotated (the SRAMs' unused read bits
       drive nets without a load, which have no wire and no parasitics, and are only counted)
     - ``spef_SS.txt`` and so on: the read-back's annotation report

Each check was seen to fail on a bad input. The bad inputs are made from a build's own views by
``tests/views/bad_inputs.sh``, which writes them under ``build/views_bad`` (nothing of them is
committed) and runs each check on them, expecting a failure: a LEF with its M3 obstruction cut short,
with one pin moved by one track, with an M8 obstruction, with a size one site wider, with one
unparsed line, and a missing LEF; a model with one setup value 5 ps off, a model whose hold arcs
are written as setup arcs, one with a line that does not parse, and a missing model; a SPEF with one net's ``*END``
removed, with one unparsed line, with the ``*D_NET`` of one net removed (its driver is then
unannotated), and a missing SPEF.

Outline and orientation
=======================

The block is a rectangle of 559.872 x 114.480 um (64,094 um2) with its origin at the lower left corner,
the long axis east-west. Its core is 555.552 x 110.160 um, 2.16 um inside the outline on every side;
the 2.16 um band holds the ends of the power grid and no standard cells. The LEF has the class BLOCK
and no ``SYMMETRY`` statement.

The block was built, timed and analysed in orientation R0 (``N``): lookup pins on the north edge,
update, ring and scan pins on the south edge, ``clk`` and ``rst_n`` on the west edge (see the pin
table). Its M5 and M7 run north-south and its M4 and M6 east-west, as on the chip. It must therefore
not be turned by 90 degrees. The mirrored orientations keep the layer directions, but move the pins
to the other edges and off the chip's track offsets unless the chip's tracks are mirrored as well;
none of them was checked.

Placement halo: the project recommends a halo of 2.16 um around the outline, in which the chip places
no standard cells. The figure is the block's own: the distance between its outline and its core, and
the halo that the block keeps around each of its SRAMs. It was not derived from a chip-level run.

Routing over the block
======================

The block uses M1 to M7 for signals and supplies, and the product's stack ends at M7. The LEF therefore
obstructs every metal layer over the block, and **a chip may route nothing over the block**: chip
nets must go around its 559.872 um length. The obstructions stop 2.16 um short of the east edge
(x = 557.712 um), where the block has no metal; that band lies within the placement halo above, and
the chip should keep its wires out of it too. The chip connects to the block only at the pins on its
edges (M4 on the west edge, M5 on the north and south edges, 0.024 x 0.192 um, on the 48 nm track
grid with a 12 nm offset) and to the M7 supply straps at the feed points (see Power).

Pins
====

The table is generated from the abstract LEF by ``flow/pin_table.py`` (``python3 flow/pin_table.py
build/views/sheema_rst.lef doc/integration_pins.rst``). The pins are placed by query in
``flow/floorplan.py`` and do not move with the closure run.

.. include:: integration_pins.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - clock
     - pin edge
     - period
     - notes
   * - ``clk``
     - west, M4, y = 56.748 um
     - 909 ps in ``func``, 10 ns in ``shift``
     - core clock; lookup and update channels, scan chains 0 to 7, resets through ``rst_n``
   * - ``ring_clk``
     - south, M5
     - 5 ns in ``func``, 10 ns in ``shift``
     - register ring; scan chain 8, ``ring_rst_n``; asynchronous to ``clk`` in both modes

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty, with 5% on-chip variation on cells and
nets and 10% on the SRAMs.

``clk`` must run while the ring carries traffic. A ring access to a core register of an instance whose
``clk`` is stopped is never answered, and it stops the whole ring, the other instance included
(Sheema-RST interface specification, Register ring).

Insertion delay
---------------

The block's registers are clocked late by their tree. For balancing, the chip needs the mean register
clock arrival after the block's clock pin, because the port budgets are measured from it (see Port
budgets). Figures of run route 20, in ps after the edge at the pin:

.. list-table::
   :header-rows: 1
   :widths: 16 22 32 30

   * - clock, corner
     - mean, for balancing
     - registers' late arrival: earliest, mean, latest
     - SRAM clock pins, late arrival
   * - ``clk`` at SS
     - 446.9
     - 444.0, 477.2, 509.7 (6,155 registers)
     - 405.7 to 476.7 (19 SRAMs)
   * - ``clk`` at TT
     - 339.4
     - not reported
     - not reported
   * - ``clk`` at FF
     - 278.1
     - 275.2, 296.5, 316.9
     - 246.8 to 284.4
   * - ``ring_clk`` at SS
     - 86.3
     - 92.0, 93.7, 95.2 (136 registers)
     - none
   * - ``ring_clk`` at TT
     - 64.6
     - not reported
     - none
   * - ``ring_clk`` at FF
     - 52.4
     - 55.2, 56.5, 57.7
     - none

The mean for balancing is ``mean_clock_arrival`` of the sign-off SDC procedures, the mean over the
registers of each one's arrival midway between its early and late arrival, which is the reference of
the port delays; the views check writes it at each corner (``build/views_checks/lib_SS.txt``,
``lib_TT.txt``, ``lib_FF.txt``, first lines). The late arrivals, with the 5% late derate, come from
``make check-clock`` (``build/signoff_checks/clock/clock_func_slow.txt`` and ``clock_func_fast.txt``),
which runs at SS and FF only. The SRAM clocks arrive ahead of the registers that drive them, by
design. The clock tree paths in the models (``max_clock_tree_path`` of ``clk``) are without derates
and span all sinks, clock gates included; use the table above for balancing.

The tree of ``clk`` is a spine of buffers that starts at the ``clk`` pin and drives the channel taps.

In ``shift`` both clocks run at 10 ns (100 MHz). The tree of ``clk`` reaches the same 6,155 registers
there, with the same late arrivals as in ``func`` (mean 477.2 ps at SS and 296.5 ps at FF, run route 20,
``clock_shift_slow.txt`` and ``clock_shift_fast.txt``).

Port budgets
============

The block assumes that the blocks outside it take at most the following share of the clock period on
each port, in and out: an input arrives at most that share after the clock edge, and an output is
needed at most that share before the next edge. The share is counted from the mean clock arrival at the
block's registers (``at_mean_arrival`` in the SDC), so the chip's registers at the other end of a
port must be clocked with the block's mean insertion delay (table above) balanced against their own.
Inputs are modelled as driven by a ``BUFx4_ASAP7_75t_L`` and outputs as loaded with 8 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - ports
     - clock
     - share outside the block
     - time outside the block
   * - ``lk_req_*``, ``lk_rsp_*`` (lookup channel)
     - ``clk``
     - 40%
     - 363.6 ps of 909 ps
   * - ``upd_req_*``, ``upd_rsp_*`` (update channel)
     - ``clk``
     - 50%
     - 454.5 ps of 909 ps
   * - ``ring_in_*``, ``ring_out_*`` (register ring)
     - ``ring_clk``
     - 45%
     - 2,250 ps of 5 ns
   * - ``scan_in``, ``scan_out``, ``rst_n``, ``ring_rst_n`` in ``func``; all ports in ``shift``
     - their domain
     - 40%
     - 363.6 ps (``clk``), 2,000 ps (``ring_clk``), 4,000 ps in ``shift``

The hold side is zero: every input may change at the clock edge itself (``set_input_delay -min 0``),
and every output is held until the edge. These budgets are in ``constraints/func.sdc`` and
``constraints/shift.sdc`` and are locked in ``signoff/sheema_rst.limits.toml``; sign-off met them at
every corner in both modes (run route 20).

This manual takes the lookup channel to face the transaction layer of the port, and the update channel
and the register ring to face the management complex (the ring master); no project document states
which chip block drives which channel, so the chip team must confirm it. Whichever block drives a
channel must keep to that channel's share.

In the timing models the same facts appear as the setup, hold and clock to output of each port
against the clock at the block's pin, that is including the insertion delay: at SS, for example,
``lk_req_addr[0]`` must be stable from 256 ps after the ``clk`` edge at the pin until 352 ps after it
(setup -256 ps falling and -268 ps rising, hold +350 ps falling and +352 ps rising, run route 20,
``lib_SS.txt``), because the capturing register sees the edge about 480 ps after the pin. The chip
must meet these hold values, which are large, when it times against the models rather than with a
balanced clock.

``rst_n`` and ``ring_rst_n`` are asynchronous: each is bounded only to the first flop of its
synchronizer (two core periods, 1,818 ps, and one ring period, 5 ns, with the clock latency ignored),
with no hold requirement. The handshake between the two clock domains is inside the block.

Resets
======

``rst_n`` resets the core domain (lookups, updates, the table, CONTROL and the counters) and
``ring_rst_n`` the ring domain (the ring node, SCRATCH). Both are active low, asserted asynchronously
at the pin and released through a two-flop synchronizer of their own domain; each acts only while its
clock runs. Either may be applied alone: a ring reset leaves lookups and updates running, and a core
reset answers ring accesses to core registers with the error bit.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - minimum
     - reason (Sheema-RST specification, Minimum reset lengths)
   * - ``rst_n``
     - 4 ns
     - the ports stop accepting before the pin rises, 3 ``clk`` periods = 2.73 ns, plus margin
   * - ``ring_rst_n``
     - 40 ns
     - the core side of the ring handshake must be idle and seen idle, 38.64 ns

The lengths hold with both clocks running at their functional periods. At power-up and after a scan
test both resets must be applied, each for at least its minimum length, with both clocks running, and
software writes CONTROL after both have ended, because the unreset ring node can write it after the
core reset has ended.

First access after reset: let T be the first rising edge of the domain clock at which the reset pin is
sampled high. The ready outputs rise at edge T+2 at the earliest, so the first transfer can take
place at edge T+3; a request offered from the first cycle after the reset is taken as soon as ready
rises, 3 or 4 edges after the pin rises. While a domain is in reset its ready and valid outputs are
low. A ring access to a core register sent in the first ``ring_clk`` cycle after ``rst_n`` rises is
performed at least one ring period plus two core periods after the pin and returns the reset values
without error. After a ring reset, software rewrites CONTROL.

Scan
====

The design is full scan with clock gating: 6,291 scan flops in nine chains, stitched by placement
(``build/pnr/reports/chains.txt``, run route 20).

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 18 28

   * - chain
     - in
     - out
     - clock
     - length (flops)
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``
     - ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``
     - 769 or 770 (chains 2, 5 and 7 have 770)
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``ring_clk``
     - 136

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 909 ps, ``ring_clk`` 5 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns (100 MHz)

In ``func`` the chip must hold ``scan_en`` and ``scan_mode`` at 0. ``scan_en`` drives the scan enables
of about 6,300 flops and the test enables of the clock gates (all gated clocks, SRAM clocks included,
run during shift); ``scan_mode`` replaces each synchronized reset by its pin, so that the resets are
controllable in test. The SRAMs are written with shift data during shift, and both resets must be
applied after a scan test (see Resets). The chains stay within their domain, and no chain ends on the
first stage of a synchronizer. Capture was not analysed (see below).

Power
=====

The block has one supply pair, VDD and VSS, on the ASAP7 standard-cell and SRAM supply (0.63 V at SS,
0.70 V at TT). Its grid has M1 and M2 rails, M5, M6 and M7 straps; the LEF pins of each supply are its
M7 straps, which run north-south from y = 2.151 to 112.329 um.

Feed points
-----------

The block's IR analysis feeds each supply only at 22 points on its M7 straps, which stand for the
package's bump plan: pitch 50 um along the block, in two rows at one quarter and three quarters of the
core height, the VSS points 25 um east of the VDD points. The chip's grid must connect to the block's
M7 straps at these points (``build/pnr/feed_points.toml``, repeated in ``signoff/sheema_rst.toml``).
Each point's current below is that of the sign-off IR solve at TT of run route 20 (0.70 V, the workload
power of 85.5 mW with the assumed macro power, 122.1 mA per supply), summed by ``flow/feed_currents.py``
from the solver's current files (``build/signoff/sheema_rst/ir/VDD.current.csv`` and
``VSS.current.csv``).

The SS currents are those of the own IR check at SS on the same layout (0.63 V, the cell power of the
same workload window from the SS libraries and the macros at their typical view plus the assumed
power, 131.7 mA per supply), from its feed point report (``build/signoff_checks/ir/ir_SS_feed_currents.txt``).

==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
VDD x (um)  y (um)      TT (mA)     SS (mA)     VSS x (um)  y (um)      TT (mA)     SS (mA)
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
27.536      29.700      3.56        3.75        52.496      29.700      7.53        8.03
27.536      84.780      4.08        4.28        52.496      84.780      7.21        7.75
77.456      29.700      7.76        8.37        102.416     29.700      8.42        9.02
77.456      84.780      7.18        7.78        102.416     84.780      7.88        8.48
127.376     29.700      9.88        10.62       152.336     29.700      8.76        9.33
127.376     84.780      8.98        9.67        152.336     84.780      8.01        8.57
177.296     29.700      8.15        8.54        202.256     29.700      7.57        7.87
177.296     84.780      7.33        7.69        202.256     84.780      6.93        7.22
227.216     29.700      6.54        6.04        252.176     29.700      6.47        5.33
227.216     84.780      6.01        5.55        252.176     84.780      5.90        4.87
277.136     29.700      5.19        4.61        302.096     29.700      5.00        4.95
277.136     84.780      4.93        4.38        302.096     84.780      4.67        4.62
327.056     29.700      4.51        4.65        352.016     29.700      4.88        5.15
327.056     84.780      4.60        4.71        352.016     84.780      4.61        4.86
376.976     29.700      5.01        5.29        401.936     29.700      4.45        4.82
376.976     84.780      4.78        5.08        401.936     84.780      4.20        4.54
426.896     29.700      4.05        4.54        451.856     29.700      3.90        4.52
426.896     84.780      3.93        4.39        451.856     84.780      3.66        4.24
476.816     29.700      3.81        4.88        501.776     29.700      3.61        5.38
476.816     84.780      3.69        4.71        501.776     84.780      3.36        5.01
526.736     29.700      4.17        6.22        551.696     29.700      2.66        3.71
526.736     84.780      3.98        5.94        551.696     84.780      2.45        3.43
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The points carry 2.5 to 9.9 mA at TT and 3.4 to 10.6 mA at SS. Those over the L1, L2 and L3 macros at
the west end carry the most.

IR drop and the chip's share
----------------------------

The static IR drop budget of the product is 3% of the supply from the package to each cell. Drops
add across levels: the block's own drop, from its feed points to its cells, and the chip's, from the
bumps to the feed points, share the 3%.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - analysis, run route 20
     - block's drop
     - left to the chip's grid
     - report
   * - sign-off at TT (0.70 V, 21.0 mV)
     - VDD 12.0 mV (1.71%), VSS 13.4 mV (1.92%)
     - 1.08% (7.6 mV)
     - ``build/signoff/sheema_rst/ir/VDD.log``, ``VSS.log``
   * - own check at TT
     - VSS 13.58 mV (1.94%)
     - 1.06% (7.4 mV)
     - ``build/signoff_checks/ir/ir_TT.txt``
   * - own check at SS (0.63 V, 18.9 mV), SS power
     - VSS 14.67 mV (2.33%)
     - 0.67% (4.2 mV)
     - ``build/signoff_checks/ir/ir_SS.txt``

The worst drop lies at SS in the tile from 52 to 102 um that holds the L1 macro, so the chip's grid has
4.2 mV left for its drop to the feed points there. The figure is an estimate (the SRAMs at their typical
view plus the assumed power), but it is the figure that the product's 3% is judged on at SS. The own
check holds the block to 2.7% at SS (17.0 mV), a tenth of the budget under the limit, because the macro
power is assumed. A chip that needs more than 4.2 mV at the west feed points must agree another split
of the budget.

Assumed macro power
-------------------

The SRAM Liberty views have no realistic power. Sign-off and the block's IR analysis add 2.5 mW to each
``fakeram_256x128`` (18 macros) and 3.0 mW to the ``fakeram7_64x256`` (1 macro) on top of their Liberty
power, 48 mW for the block (``signoff/sheema_rst.limits.toml``, ``[power] macro_mw``). The whole block
came to 85.5 mW at TT in the workload's mixed window (run route 20). The macro powers are assumptions;
the real macros' figures replace them.

Two instances on one die
========================

The die carries two instances of ``sheema_rst``, one for each of two ports. They share no logic, and
each has its own clocks, resets, channels, scan ports and supplies connection.

* Register ring: the ring is a daisy chain of nodes addressed by hop count, with no strap or address
  pin. The master's output feeds the first node's ``ring_in_*``, the first node's ``ring_out_valid``
  and ``ring_out_data`` feed the second node's ``ring_in_valid`` and ``ring_in_data`` (the second node's
  ``ring_in_ready`` returns to the first node's ``ring_out_ready``), and the second node's ``ring_out_*``
  returns to the master, which takes all replies. A request with hop count h is executed by the node h
  places down the chain from the master; each node that forwards it lowers the count by one, and
  replies pass the other nodes unchanged towards the master. The instance nearer the master in the
  chain is node 0 and the other node 1, so the two instances are told apart by their position in the
  chain alone. A request whose hop count exceeds the number of nodes returns to the master as a
  request. Both nodes may share ``ring_clk`` and ``ring_rst_n``; each node's ring timing is within its
  ``ring_clk`` domain and its 45% budget.
* Each instance needs its own feed points (its own 44 points) and its own share of the IR budget, and
  the chip must keep the 2.16 um halo around each. Their scan chains are separate (nine each) and may
  be concatenated by the chip's test logic.

What was not run or checked
===========================

* Timing of the chip with these models: the models were checked against flat timing of the block only
  (within 3 ps at each corner, ``views-check``), not in a chip context, and not for a non-ideal input
  slew (the setup and hold values are scalar).
* RC corners: the kit has one, so the SPEF does not vary with the corner.
* Orientations other than R0, a chip-level placement with the recommended halo, and routing around the
  block.
* The mode ``shift`` has no timing model; the block was signed off in ``shift`` with its own flat
  timing only. Scan capture, test coverage of the chains and the SRAMs' behaviour in test were not
  analysed.
* The IR drop of the chip's grid; electromigration
  of the chip's connections to the feed points.
* The SRAMs: timing and power rest on their typical-only view (with a 10% derate) and the assumed
  power, and the GDS has no layout for them, so DRC and LVS of a chip cannot see inside them.
* DRC of the whole block: the deck of the sign-off command ran on 135 of the die's 672 windows, which
  the command samples by its own choice, and the other windows were not checked. Its 110,141 markers in
  17 rules that the command finds in stock blocks as well were not judged.
