Route 9: clock leaf buffers at their registers
==============================================

Run route 9 is a trial on the placement of run route 8, with the flow of the commits that add this
record. It answers the clock pin slew miss of run route 7, where 86
register clock pins in the root separators' gated branches read up to 77.3 ps at TT in ``signoff``
against its limit of 60 ps. The tree builder puts the leaf buffers of a small gated branch on the
points of its H-tree, and for the separators, whose 32 registers are spread over up to 124 x 53 um,
those points lay up to 40 um from the registers::

   clkbuf_2_0_0_lookup.root.key_gates[1].gate.gated_clk at (42.9, 96.1) um, 12 registers at y = 57 um

After the tree is built, every clock buffer that drives only registers now moves to the centre of
its registers (734 buffers), and legalization finds it a site. The slew was read at TT at every
register and macro clock pin with placement parasitics and the clock wires estimated on M5, the
estimate that the tree stage uses. On the final layout of run route 7 the same estimate read 69.6 ps
where ``signoff`` read 77.3 ps from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - after the clock tree and repair
     - route 8
     - route 9
   * - worst clock pin slew at TT, estimated (ps)
     - 69.6
     - 54.9 (an SRAM clock pin)
   * - clock pins over 60 ps, estimated
     - 35
     - 0
   * - setup WNS at SS (ps)
     - +7.9
     - +1.4
   * - hold at FF (ps)
     - +2.1
     - +1.9
   * - hold buffers
     - 1,738
     - 1,745

Global routing was then run with a slew margin of 10% on its electrical repair, for the 20 pins that
read up to 329 ps at FF in the sign-off of run route 7 against 320. The repair buffered one net, not
that one: the global-route estimate reads it inside the margin, so the margin does not settle that
miss. After global routing and repair, setup read -0.2 ps (TNS -0.2 ps) and hold +6.5 ps at FF, with
183 hold buffers (route 8: +1.7 ps, 0, +3.8 ps). Detailed routing then finished in 35 minutes with no violations.

Routed and repaired
-------------------

On the routed database, the TT clock pin slew read 56.1 ps at worst (at ``leaf_ram_11``'s clock pin)
with no register clock pin over 60 ps, from the repair stage's own extraction and the same probe that
reads 77.6 ps on 80 pins of run route 8, as ``signoff`` did. Before repair, one clock gate enable
missed setup and four port and scan paths missed hold:

.. list-table::
   :header-rows: 1

   * - path
     - scene
     - slack (ps)
   * - ``acc_root_pos[5]`` to the enable of ``lookup.root.key_gates[3].gate``
     - func, SS, setup
     - -7.2
   * - ``scan_in[4]`` to ``engine.new_l2[3]``
     - shift, SS, hold
     - -6.1
   * - ``ring_rst_n`` to the first stage of its synchronizer
     - shift, FF, hold
     - -4.6
   * - ``lookup.stage2_key[20]`` to ``lookup.root.key_gates[1].separator[22]``
     - func, FF, hold
     - -3.5

The repair stage swapped 11 cells to a faster Vt, added one slew buffer and 15 hold buffers (16
cells), and routed again. The router started from 767 violations, where the repair stages of runs
route 6 to 8 started from about 31,000, and it finished in 15 minutes with none and no DRT-1231
stop. What made the difference was not found. After repair, setup read +5.7 ps at SS and hold +5.1 ps at FF (+5.2 ps in
``shift``).

A whole ``signoff`` run on the final database gave::

   SIGNOFF FAIL sheema_rst (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row sheema_rst:clocks: remove the row
   fail pending/*: nothing fails under the pending row sheema_rst:electrical: remove the row

Both failures are the pending rows of run route 8, under which nothing failed any more: the TT clock
pin slew read 32.2 ps at worst with no pin over 60 ps, and the worst slew against the 320 ps limit
was 319.5 ps at SS (``lookup.stage1_offset[5]`` D) and 282.7 ps at FF. Setup read +5.7 ps, hold +5.1
ps, IR drop 2.38% VDD and 2.40% VSS at TT, DRC 0 and LVS passed. The SS slew passed by only 0.5 ps,
which the repair stage's slew margin of run route 10 addresses.
