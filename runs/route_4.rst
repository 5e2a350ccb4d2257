Route 4: clock routing on M5 to M7 and the clock gate balance
=============================================================

Run route 4 took the placement of run route 3 through a clock tree with the register clock gate
balance added and the clock nets routed on M5 to M7 instead of M4 to M7, then routing and the
repair after extraction. The grid was still that of run route 2.

.. list-table::
   :header-rows: 1

   * - stage
     - route 3 setup / hold (ps)
     - route 4 setup / hold (ps)
   * - after the clock tree and repair
     - -10.0 / +2.3
     - -10.2 / +2.3
   * - after global routing and repair
     - -25.3 / -18.2
     - -32.3 / -6.5
   * - routed, extracted
     - -38.9 / -8.5
     - -34.7 / -5.7
   * - after the repair stage
     - -17.5 / +0.2
     - -23.2 / +3.9

Setup is taken at SS and hold at FF, both in the mode ``func``. Five of the 46 register clock
gates moved. With the clock nets on the layers that the tree is estimated on, the hold misses
between separators behind different gates fell from -18.2 ps to -6.5 ps at global routing, and
the repair stage added 132 cells instead of 368. Both runs kept the setup misses on the probe
taps from the root count into the engine, which the RTL then removed (run route 6).

At global routing the L1 address path still showed the L1 macro clock 109 ps ahead of the
launching key register, against 15 ps planned by the tree step::

   lookup.root.key[31]$_DFF_P_ -> lookup.l1_ram.macro/addr_in[4]  -32.3
