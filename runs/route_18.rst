Route 18: the present flow through the repair stage
===================================================

Run route 18 is ``make final`` in a fresh clone of commit b2eaaaa, started from stages 1 to 9 (the
detailed route) of run route 17, whose inputs are the same. Only the repair stage differs from run
route 17: above 100 added cells it removes every wire and routes the design again from its guides, and
a second round starts from the extraction of the first.

=============================  =================================================================
stage                          result
=============================  =================================================================
detailed route (route 17)      0 violations after 17 iterations, 55 minutes
repair, first round            11 slew buffers, 31 Vt swaps, 262 hold buffers; every wire removed
                               (40,906 nets) and routed again from the guides: 0 violations after
                               17 iterations, 56 minutes (12 threads)
after the first round          setup -13.9 ps at SS (12 endpoints), hold +4.5 ps at FF in both
                               modes
repair, second round           3 slew buffers, 7 Vt swaps, 9 hold buffers; the router's first
                               session stopped on DRT-1231 at a root separator flop, the second
                               routed the changed nets clean in 7 passes
after the second round         setup +10.2 ps at SS, hold +7.3 ps at FF in both modes
final                          GDS, 40,113 placed cells, 53.9% utilization
=============================  =================================================================

The first round's own estimate, with the new cells' nets timed without wire, read setup +10.1 ps and
hold +8.0 ps. Routed again as a whole and extracted, the design read -13.9 ps and +4.5 ps, which is
what the second round is for.

Sign-off
--------

``make signoff-run SIGNOFF_FLAGS=--record`` on the final database, with the project's own checks run
beside it, one ``make`` target each (``feed-points``, ``check-clock``, ``four-state``, ``scan-shift``,
``slvt``, ``gds-layers``, ``check-floorplan``, ``views-check``, then ``check-ir``), took 18 minutes::

   FAIL  electrical   12 of 13 items passed, 189 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   PASS  slack        36 of 36 items passed, 190 s
   PASS  clocks       16 of 16 items passed, 366 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  drc          3 of 3 items passed, 945 s
   figures: ... power_mw=85.487 period_ns=0.909 setup_slack_ns=0.010212 hold_slack_ns=0.007336 ...
   SIGNOFF FAIL sheema_rst (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

====================================  ================  ================
figure                                run route 11      run route 18
====================================  ================  ================
setup at SS                           +4.7 ps           +10.2 ps
hold at FF, both modes                +5.0 ps           +7.3 ps
IR drop at TT (``ir``)                2.40%             1.92% (13.4 mV)
clock pin slew at TT                  32.1 ps           39.8 ps
``clk`` latest register at SS, FF     614.8, 411.0 ps   508.4, 317.0 ps
``clk`` spread at SS, FF              65.6, 53.0 ps     67.5, 41.9 ps
power at TT                           85.4 mW           85.5 mW
SLVT share                            8.8%              9.1%
placed cells                          39,757            40,113
====================================  ================  ================

Every own check passed: check-clock at SS and FF in both modes, four-state (4 runs), scan shift
through 9 chains and 6,291 flops, SLVT, GDS layers (no shape above M7), the floorplan (563 checks),
the views check, and the IR check with this run's own sign-off activity::

   check_ir: PASS at TT, worst 13.58 mV (1.94%) on VSS, limit 21.0 mV
   check_ir: PASS at SS, worst 14.67 mV (2.33%) on VSS, limit 17.0 mV

The one failure is the port buffer item. The ``scan_en`` port net drives two buffers and the SE pin
of ``lookup.stage9_key[14]`` directly, from the placement stage on. Run route 11 had two SE pins on
that net beside two buffers and passed the same item with the same version of the command, which was
not explained. The fix belongs in the placement stage, which must leave every input port net on
buffers only, and it was not built in this session. The item stands in ``signoff/pending``, and
``runs/signoff.csv`` was left at the figures of run route 10, since this run is not signed off.

Not run or checked
------------------

The sign-off command ran with ``--record`` and the own checks ran as separate targets beside it, so
``make signoff`` itself was not run, and no second run checked a recorded table. The release run was
not made. ``make paths`` and ``make picture`` ran on the final database, and their results were not
yet put in the records. The mutants check passed with two survivors, 91 and 102, whose numbers do
not match the survivors 91 and 100 of the earlier runs; this was not looked into.
