Route 5: the new power grid
===========================

Run route 5 rebuilt the design from synthesis with the grid of ``flow/pdn.tcl`` as changed for the
IR limit (two more M7 straps at each feed point, M5 straps every 2.7 um, V6 cuts on a 78 nm pitch),
the clock nets on M5 to M7 and the clock gate balance, on the RTL of commit 3f3ac11.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold at FF (ps)
   * - placement, ideal clocks
     - -13.6
     - -74
     - not judged
   * - after the clock tree and repair
     - -21.7
     - -49
     - +2.3
   * - after global routing and repair
     - -20.3
     - -250
     - -2.5
   * - routed, extracted
     - -63.6
     - -697
     - -13.7

Global routing had no overflow with the denser M5 straps, and the detailed router ended with no
violations. The M6 straps kept 17.8% of the M6 tracks. After extraction the probe taps from the root
count into the engine missed by up to 63.6 ps::

   engine.tap_root_count[5]$_SDFFE_PP0P_ -> engine.root_ptr_right[5]$_DFFE_PP_  -63.6
   engine.tap_root_count[2]$_SDFFE_PP0P_ -> engine.root_sep_hi[11]$_DFFE_PP_  -56.4
   lookup.root.key_gates[22].separator[0]$_DFFE_PP_ -> lookup.l1_ram.macro  -40.4

This miss, seen in every routed run, led to the separator valid flags as registers (commit
5d56949, run route 6).

The repair stage stopped twice in detailed routing on the same pin, the first time with one free site
forced around every new cell, which therefore did not help and was dropped::

   [ERROR DRT-1231] Pin lookup.queue.entries\[825\]$_DFF_P_/D does not have access point

The stage now routes the nets of such a cell globally again and starts the router over. On this run
the second start routed from the beginning (33,463 violations in the first pass) and was stopped
after 20 minutes to leave memory for run route 6, so this run has no repaired result.
