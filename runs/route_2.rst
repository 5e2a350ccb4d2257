Routed design of the current RTL
================================

Run route 2 took the placement of run place 6 (RTL of commit 3eead6c) through ``make final``:
the clock tree of ``flow/cts.tcl``, global and detailed routing on M2 to M7, fill, the final
database, the GDS and extraction, with six threads. The placement was not rebuilt after the
reset bound in ``constraints/func.sdc`` moved from one to two core periods, because that bound
does not enter placement. The figures are the flow's own reports with the extracted parasitics,
each corner loaded alone. A whole ``signoff`` run was not made on this database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold at FF (ps)
   * - placement, ideal clocks
     - -17.4
     - -282
     - not judged
   * - after the clock tree and repair
     - -29.5
     - -1,465
     - +3.8
   * - after global routing and repair
     - -49.0
     - -2,687
     - -2.8
   * - final, extracted
     - -41.8
     - -2,117
     - -9.4

The detailed router ended with no violations and global routing with no overflow. The GDS has
no shape on M8, M9, V7 or V8 (``make gds-layers``), and 3,612 of the 38,510 standard cells are
SLVT (9.4%). The worst setup paths run from the root separators into the L1 address
(-41.8 ps), from the root count tap into the engine's probe registers (-33.9 ps), and from
``upd_req_valid`` into the engine's command register (-32.8 ps)::

   lookup.root.separators[0][67]$_DFFE_PP_ -> lookup.l1_ram.macro  -41.8
   engine.tap_root_count[4]$_SDFFE_PP0P_ -> engine.root_ptr_right[0]$_DFFE_PP_  -33.9
   upd_req_valid (input port clocked by clk) -> engine.cmd_base[22]$_DFFE_PP_  -32.8

Against run backend 1 (-306 ps), the reset bound no longer fails: the input delay of ``rst_n``
counts from the mean register clock, which now carries about 700 ps of insertion delay, and the
bound of two core periods allows for it. The clock tree gives the SRAM clocks an advance of
27 to 79 ps over the registers that drive them, except ``l2_ram_1``, which lags by 12 ps. The
insertion delay stays near 700 ps at SS, and the hold misses of up to 9.4 ps at FF were not
repaired after extraction.

A partial ``signoff`` run on this database (``--only timing,routing,placement,macros,grid``)
gave SIGNOFF FAIL. Placement, grid, macros, parasitics, corners, routing, sdc, constrained and
exceptions passed. Slack and electrical were open as listed in ``signoff/pending``, and clocks
failed on one port register::

   fail setup/func/SS: -0.041784 ns (at least 0), lookup.root.separators[0][67]$_DFFE_PP_/QN to lookup.l1_ram.macro/addr_in[4]; 131 of 15221 endpoints miss
   fail hold/func/FF: -0.009418 ns (at least 0), lookup.stage8_leaf_bank[0]$_DFF_P_/QN to lookup.leaf_ram_0.macro/ce_in; 35 of 15215 endpoints miss
   fail slew/func/SS: 6319 pins over; worst lookup.root.separators[0][432]$_DFFE_PP_/SE 144.5 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.064323 ns (at most 0.04545), lookup.queue.read_select[5]$_SDFFE_PP0P_/CLK at 0.5956, mean 0.6599

Not run on this database: the function, logic, power, IR, DRC and LVS checks of ``signoff``, and
the scan shift simulation.

.. image:: route_2.png
