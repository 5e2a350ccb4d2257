Route 22: release 1.1 rebuilt from an empty build folder
========================================================

Run route 22 built release 1.0's database and the guard range ECO in a clean clone of commit 3fb653e
with an empty build folder (``make eco-layout``), and then ran ``make signoff`` in the same clone moved
forward to commit b370b73. The commits in between change the two check scripts of the shift-mode checks
(``flow/check_gp.tcl``, ``flow/check_clock.tcl``), the documents and the README, none of them an input
of a layout stage, so make rebuilt no stage of the layout. It remade the patched copy of the sources
and its synthesis, because the copy takes the whole ``flow`` folder.

Synthesis started at 09:49. Release 1.0's GDS was written at 12:51, 3 h 2 min later, with a CI trial
and the shift-mode checks beside it, and the ECO's GDS at 13:02. Every repair round repeated runs
route 19 to 21::

   [INFO RSZ-0032] Inserted 269 hold buffers.
   cells added 279, every wire removed (40877 nets)
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   cells added 2, removed 0, unchanged 40117
   router violations 0
   guard_eco: changed nets meet slew, capacitance and fanout at both corners, and the paths through the
   new cells meet setup at SS and hold at FF

The databases of runs route 20 and 21 were not at hand, so the DEF and GDS were not compared with
theirs. The sign-off figures below equal those of run eco 2.

Sign-off of release 1.1
-----------------------

``make signoff`` ran the command with the ECO's configuration and then every own check::

   PASS  equiv        6 of 6 items passed, 117 s
   PASS  frozen       6 of 6 items passed, 172 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  faults       7 of 7 items passed, 123 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=85.424 ... setup_slack_ns=0.010652 hold_slack_ns=0.007319 ...
   SIGNOFF PASS sheema_rst_guard: 30 passed; not applicable: lock, antenna, rebuilt, levels

   check_clock: PASS at slow in func
   check_clock: PASS at fast in func
   check_clock: PASS at slow in shift
   check_clock: PASS at fast in shift
   check_ir: PASS at SS, worst 14.66 mV (2.33%) on VSS, limit 17.0 mV
   scan-shift: PASS, 9 chains, 6291 flops
   slvt: 3629 of 40121 standard cells are SLVT, 9.0% against at most 35%
   check_floorplan: 563 passed, 0 failed
   signoff: eco-views-check passed
   10 passed, 0 failed

The sign-off stage took 52 min and ended at 14:03, 4 h 14 min after synthesis started. The
``lock`` check had no locked copy of the limits beside the clone and was not applicable. It was run
on its own in the same clone with the locked copy beside it
(``signoff run signoff/sheema_rst_guard.toml --only lock``): PASS, 1 of 1. The record check compared the
run with run eco 2's figures in ``runs/signoff.csv`` and found all 21 within their bounds.

The clock check of b370b73 fails on any register or SRAM clock pin without a rising edge (see the record
Shift-mode checks). It found none at either corner in either mode: 6,155 ``clk`` registers and 19 SRAM
clock pins, 136 ``ring_clk`` registers, 509.7 ps latest register and 65.7 ps spread at SS, 316.9 and
41.7 ps at FF.

A release run on commit 3440f62 in the same clone (``signoff run signoff/sheema_rst_guard.toml
--release`` with a folder of its own) gave SIGNOFF PASS, 31 checks, lock included and record 21 of 21,
in 25 min::

   SIGNOFF PASS sheema_rst_guard: 31 passed; not applicable: antenna, rebuilt, levels
