Route 3: separator clock gates and the repair after extraction
==============================================================

Run route 3 took the RTL of commit 3f3ac11 (one clock gate for each root separator) through
synthesis, placement with port buffers and scan control trees, the clock tree with the tap
balance to a fixed target and the port register balance, routing, and the first version of
``flow/eco.tcl``, with the clock nets still routed on M4 to M7 and the grid of run route 2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold at FF (ps)
   * - placement, ideal clocks
     - +0.6
     - 0
     - not judged
   * - after the clock tree and repair
     - -10.0
     - -10
     - +2.3
   * - after global routing and repair
     - -25.3
     - -415
     - -18.2
   * - routed, extracted
     - -38.9
     - -410
     - -8.5
   * - after the repair stage, extracted again
     - -17.5
     - -26
     - +0.2

The mean register clock of ``clk`` at SS fell from about 700 ps to about 590 ps at the clock tree
stage. The taps' means lay within 22 ps of each other, as in run route 2, but about 110 ps lower. All 328 registers on port paths lay within 27 ps of each other, so
the port register balance moved none. 2,012 hold buffers went in after the tree.

At global routing the hold misses ran between separators behind different clock gates, where the
trunk wire to the west tap, routed on M4, took 88 ps at FF against about 25 ps estimated on M5::

   clock_tap_0_delay_0/Y (BUFx8_ASAP7_75t_L)  88.5
   lookup.root.key_gates[9].separator[14] -> lookup.root.key_gates[10].separator[14]/SI  -18.2

The routed setup miss lay on the probe taps from the root count into the engine::

   engine.tap_root_count[4]$_SDFFE_PP0P_ -> engine.root_sep_hi[2]$_DFFE_PP_  -38.9

The first repair after extraction stopped in detailed routing::

   [ERROR DRT-1231] Pin lookup.queue.entries\[354\]$_DFF_P_/SI does not have access point

A hold buffer placed beside that flop left its unchanged scan input with no access point. The
stage now also reroutes the signal nets of every cell that touches a new or moved cell (2,462
nets here besides the 526 changed ones). With that it added 368 cells, ended with no router
violations, met hold in both modes at both corners, and left five setup endpoints on the same
probe taps. The clock nets now route on M5 to M7 (run route 4), and the count compare left the
probe taps in the RTL (run route 6).
