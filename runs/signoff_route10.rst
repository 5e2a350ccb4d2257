Whole sign-off of run route 10
==============================

``signoff run signoff/sheema_rst.toml -D build=... --record`` was run in full, six jobs, on the final
database of run route 10: the frozen RTL (commit 5d56949) through the flow of commit 29e6fb2, whose
stages up to detailed routing are those of run route 9 (commit e0d3b1f, unchanged in those stages).
The pending list was empty. ``runs/signoff.csv`` holds its figures.

::

   SIGNOFF PASS sheema_rst: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - route 8
     - route 9
     - route 10
   * - slack, setup at SS
     - +1.4 ps
     - +5.7 ps
     - +4.7 ps
   * - slack, hold at FF
     - +4.6 ps
     - +5.1 ps
     - +5.0 ps
   * - clocks, TT clock pin slew (limit 60 ps)
     - 77.6 ps, 80 pins over
     - 32.2 ps
     - 32.1 ps
   * - electrical, worst slew (limit 320 ps)
     - 347.9 ps at FF, 44 pins over at FF
     - 319.5 ps at SS
     - 287.1 ps at SS, 282.6 ps at FF
   * - ir, VDD and VSS at TT (limit 3%)
     - 2.36%, 2.40%
     - 2.38%, 2.40%
     - 2.38%, 2.40%
   * - power
     - 85.4 mW
     - 85.4 mW
     - 85.4 mW
   * - verdict
     - FAIL (stale row), then OPEN
     - FAIL on the two stale rows only
     - PASS

Run route 9 was run with the two pending rows of run route 8, and its clocks and electrical checks
failed only because nothing failed under those rows any more. The rows were removed for run route 10.
The not-applicable checks are the same as before: nothing is frozen by an ECO, the kit has no antenna
rules, no view is rebuilt, the block has no hardened level, no fault is listed, and the record check
compares nothing on the run that writes the record.

Every path that touches an SRAM rests on the macros' typical-only Liberty view, derated by 10%, so
the slack figures on those paths are estimates, as are the power and the IR drop, which add the
specification's assumed macro power to Liberty.

The project's own checks on the same database all passed: ``check-clock`` in both modes at both
corners (``clk`` insertion 549.1 to 614.8 ps at SS, 65.6 ps of skew, the macro clocks 49.8 ps ahead
of their registers on average), ``check-ir`` at 16.99 mV (2.43%) on VSS at TT, ``four-state`` in 4
runs, ``scan-shift`` through all 9 chains (6,291 flops), ``slvt`` at 8.8% (3,490 of 39,757 cells),
``gds-layers`` with no shape on M8, M9, V7 or V8, ``check-floorplan`` with 561 checks, and the feed
points equal to the configuration's.
