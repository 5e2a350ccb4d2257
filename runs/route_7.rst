Route 7: clock gates at their registers
=======================================

Run route 7 took the placement of run route 6 (frozen RTL, commit 5d56949, same netlist and
floorplan) and ran the flow of commit b7124d8 from the scan stitch onwards. Run route 6 had shown
two faults of the clock tree, both in the paths that missed setup there.

The root separator clock gates were clocked 190 ps before their registers. Placement had left each
gate at the edge of its registers nearest its enable logic, 55 to 61 um from the first buffer of its
branch, and that wire took 110 ps at SS::

   lookup.root.key_gates[7].gate.gate     ICGx4 at x = 122.2 um, CLK at 401.5 ps
   clkbuf_0_...key_gates[7].gate.gated_clk  BUFx16f at x = 67.3 um, input at 512.6 ps
   separator registers                     587 to 602 ps

Each register clock gate now moves to the centre of its registers before the tree is built (46
gates). The L1 SRAM was hung on the tree to lead its registers by 20 ps in late arrivals, but the
routed setup check derates the SRAM clock's own branch early, and there the lead was 54 ps. The L1
lead is now taken as the setup check sees it, and the macro clocks are hung after the register
moves, which had shifted the request register that drives the root compare. The repairs after the
tree and at global routing take the margins that run route 6 lost after them (25 ps and 30 ps of
setup, 12 ps of hold at global routing), and the stitch step buffers every ``scan_out``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold at FF (ps)
     - route 6 WNS (ps)
   * - after the clock tree and repair
     - +7.9
     - 0
     - +2.1
     - -0.5
   * - after global routing and repair
     - -7.8
     - -14.5
     - +3.9
     - -35.5
   * - routed, extracted
     - -3.5
     - -4.7
     - -9.1
     - -31.3
   * - after the repair stage, routed again
     - -12.1
     - -15.7
     - +5.3
     - not reached

The clock tree report of the tree stage gives the L1 lead as 5.5 ps in late arrivals and 23.1 ps as
the setup check sees it. The L2 macros and ``l3_ram_a0`` and ``l3_ram_b0`` found no tree driver
within 40 um closer to their 40 ps target and lead by 71 to 73 ps. After routing, only two endpoints
missed setup, both on the root compare into the L1 address (-3.5 and -1.2 ps), and no separator
clock gate was among the failing paths.

Hold missed at both corners on the scan inputs, in the mode ``func``::

   scan_in[1] (in) -> engine.tap_l1_row[134]$_DFF_P_/SI   -17.9 at SS, -9.1 at FF

``scan_in[1]`` reached its first flop with no buffer, because ``buffer_ports`` ran while the scan
inputs had no load, and its input delay is referred to the clock arrival at the port registers, so a
bare wire into an early-clocked flop fails hold. The stitch step now buffers every ``scan_in`` too
(run route 8).

The repair stage swapped nine cells to SLVT, which met setup at its own extraction (+5.7 ps), and
added 24 hold buffers and one slew buffer. The detailed router does not route such a change
incrementally here: it started from 31,591 violations, as a fresh route does, took 55 minutes, and
ended with no violations and no DRT-1231 stop. The new routing lost the setup margin of the root
compare into the L1 address (-12.1 ps on 3 endpoints). Hold was met in both modes at every corner.
The whole ``signoff`` run on this database is in Whole sign-off of run route 7.
