Whole sign-off of run route 8
=============================

``signoff run signoff/sheema_rst.toml -D build=... --record`` was run in full on the repaired
database of run route 8, eight jobs: the frozen RTL (commit 5d56949), the placement of runs route 6
and route 7, and the flow of commit 514800e from the scan stitch onwards, with the grid of commit
c26188b. ``runs/signoff.csv`` holds its figures. The run still had the pending rows of run route 7,
so the passing slack check failed on its stale row. The row was removed, the rows of ``electrical``
and ``clocks`` were rewritten for this run, and ``--only slack,electrical,clocks`` was run again.

::

   SIGNOFF FAIL sheema_rst (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - route 7
     - route 8
   * - slack
     - setup -12.1 ps (3 endpoints), hold +5.3 ps
     - pass, setup +1.4 ps, hold +4.6 ps
   * - clocks
     - clock pin slew 77.3 ps at TT on 86 pins
     - clock pin slew 77.6 ps at TT on 80 pins
   * - electrical
     - 20 pins at FF, worst 329.3 ps
     - 44 pins at FF (347.9 ps), 9 at TT (327.6 ps), 1 at SS (321.0 ps)
   * - ir
     - 2.36% VDD, 2.39% VSS
     - 2.36% VDD, 2.40% VSS
   * - rtl, gatesim, equiv, drc, lvs, crossings, power, coverage, mutants
     - pass
     - pass (power 85.4 mW)

Setup and hold are met in both modes at every corner for the first time. The repair stage's Vt swaps
held through its second routing here, where in run route 7 they did not. The slack check passed 36
of 36 items in the second run.

The clock slew miss is unchanged, because this run has no fix for it: the leaf buffers of the root
separators' gated branches stand up to 40 um from their registers. Run route 9 moves them::

   fail slew/func/TT: 77.557 ps (at most 60), lookup.root.key_gates[1].separator[9]$_DFFE_PP_/CLK; 80 of 6291 pins over

The electrical miss grew on the same update engine net as in run route 7, which an AO21 drives
through a BUFx6f and a BUFx24 to 88 pins, and one root probe tap register, an SDFHx1, now drives its
net past the limit at SS::

   fail slew/func/FF: 44 pins over; worst _52454_/B 0.3479 ns (at most 0.32)
   fail slew/func/SS: 1 pins over; worst place11953/A 0.321 ns (at most 0.32)

Neither the global-route estimate nor the repair stage's own extraction reads these pins over the
limit, so no repair stage has seen them. Run route 10 later showed that the repair stage's extraction did read
them at FF, and that its ``repair_design`` judged slew at the first scene (SS) only.

The project's own checks on the same database: ``check-clock`` passed in both modes at both corners,
``four-state`` passed 4 runs, ``scan-shift`` passed all 9 chains, ``slvt``, ``gds-layers`` and
``check-floorplan`` passed 561 checks, the feed points match the configuration, and ``check-ir``
passed at 16.98 mV (2.43%) on VSS. ``check-clock`` read ``clk`` insertion from 535.7 to 597.3 ps at
SS, 61.6 ps of skew, and the macro clocks 51.0 ps ahead on average. ``slvt`` read 8.5% (3,390 of
39,695 cells).
