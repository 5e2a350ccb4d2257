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
183 hold buffers (route 8: +1.7 ps, 0, +3.8 ps). Detailed routing was started, and had not finished
when the session's results were committed, so the fix has no routed or ``signoff`` figure yet.
