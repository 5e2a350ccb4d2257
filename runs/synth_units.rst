First synthesis by unit
=======================

The first synthesis of the complete RTL counts the cells of each unit, as review case R7
asks, and sets ``ROOT_KEYS``. Both passes run ``flow/synth.tcl`` on the SS Liberty
(0.63 V, 100 C) of the LVT, RVT and SLVT libraries. ``make synth-units`` keeps each unit
as a module of its own and writes ``build/synth/units/units.txt``. ``make synth`` flattens
the design and writes the netlist ``build/synth/sheema_rst.v``. Counts are kit cells
after mapping, ABC's buffers included. Timing figures are from OpenSTA on the flat netlist
with ``constraints/func.sdc``, ideal clocks and no wires, so they only rank the paths.
Every path into or out of an SRAM rests on its typical-only Liberty view and is an
estimate.

Cells by unit
-------------

``ROOT_KEYS`` = 31, the package value.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - flops
     - planned cells
   * - root and its compare
     - ``root_node``
     - 13,847
     - 1,222
     - 4,100
   * - level stages, leaf mux, pipeline registers
     - ``lookup_pipe``
     - 6,552
     - 1,790
     - 5,000 with the leaf check
   * - leaf check
     - ``leaf_check``
     - 593
     - 0
     -
   * - response queue
     - ``rsp_queue``
     - 2,388
     - 1,267
     - 2,200
   * - update engine
     - ``update_engine``
     - 10,309
     - 1,765
     - 8,000 to 10,000
   * - fence
     - ``split_fence``
     - 73
     - 5
     -
   * - register ring
     - ``reg_ring``
     - 1,172
     - 283
     - 1,600 with the wrappers
   * - reset synchronizers
     - ``reset_sync`` (2), ``sync_2ff`` (4)
     - 22
     - 8
     -
   * - clock gates
     - ``clock_gate`` (35)
     - 35
     - 0
     -
   * - SRAM macros
     - ``sram_256x128`` (18), ``sram_64x256`` (1)
     - 19
     - 0
     -
   * - total, units kept apart
     -
     - 35,010
     - 6,340
     - 32,000 to 39,000

The flat netlist has 32,690 cells, of which 6,260 are flops and 3,205 are buffers. It is
about 2,300 cells smaller than the sum by unit, because optimization crosses the unit
boundaries once the design is flat. In the flat netlist 4,488 cells (13.7%) are SLVT,
against a limit of 35%, every flop is ``DFFHQNx1_ASAP7_75t_L`` and every clock gate is
``ICGx1_ASAP7_75t_R``.

The root is 3.4 times its planned size. Its 31 separators and 32 pointers are registers,
and besides the 31 parallel compares it holds the shift network for the engine's root
insert and remove and the taps of the separators and pointers on both sides of the
selected child. The response queue and the level stages lie near their estimates, and
the engine just above its range.

ROOT_KEYS
---------

The same script was run on a copy of the package with ``ROOT_KEYS`` = 15.

.. list-table::
   :header-rows: 1

   * - ``ROOT_KEYS``
     - root cells
     - flat cells
     - flat flops
     - SLVT
   * - 15
     - 6,839
     - 25,917
     - 5,631
     - 15.1%
   * - 31
     - 13,847
     - 32,690
     - 6,260
     - 13.7%

The knob spans about 6,800 cells, twice the review's figure of 3,400. The plan allows
10,000 to 15,000 cells for repeaters, repair, hold and clock buffers, which puts the
placed count near 43,000 to 48,000 at 31 keys and 36,000 to 41,000 at 15. Both ends lie
below 50,000 and 31 is nearest, so ``ROOT_KEYS`` stays at 31, which also gives the larger
capacity. The first placement's count replaces this estimate, and the specification then
corrects the planned size to it. No logic is added to reach a size.

Delay target
------------

With ABC's delay target at 820 ps, the period less the uncertainty and a flop's overhead,
the root compare into the L1 address and the L2 compare into the L2 address missed 909 ps
before any wire was added::

   lookup.l1_ram.macro/addr_in[2] (fakeram7_64x256)  832.00  912.75  -80.75 (VIOLATED)
   lookup.l2_ram_0.macro/addr_in[6] (fakeram_256x128)  832.00  888.24  -56.24 (VIOLATED)

A target well below what ABC can reach makes it map every path for its least delay.
Targets of 600, 450 and 300 ps gave the same netlist figures, so the script uses half the
period, 450 ps::

   lookup.l1_ram.macro/addr_in[2] (fakeram7_64x256)  832.00  722.62  109.38 (MET)
   lookup.l2_ram_0.macro/addr_in[1] (fakeram_256x128)  832.00  716.80  115.20 (MET)

On an earlier state of the RTL, the speed script of the OpenROAD flow scripts at 820 ps
gave 2,600 more cells and a worse slack than the default script at a low target.

.. list-table::
   :header-rows: 1

   * - ABC target
     - flat cells
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - 820 ps
     - 32,690
     - 11.6%
     - -81
     - -1,638
   * - 600, 450 or 300 ps
     - 32,690
     - 13.7%
     - +109
     - 0

At 450 ps the root and L2 compares keep 109 and 115 ps into their SRAM addresses, and the
L3 and leaf addresses keep over 360 ps. Placement adds the wire from each compare to the
next level's address pins, so these two margins are what the floorplan must keep.

Not checked
-----------

Hold means little with ideal clocks. The input registers show 14 ps of hold violation,
which hold repair after the clock tree handles. No placement or wire is in these figures.
Scan replacement swaps every flop for the larger SDFH after the floorplan, so the area
grows there and the count does not.
