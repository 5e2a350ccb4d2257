Release 1.0
===========

The release run is ``signoff run signoff/sheema_rst.toml -D build=build --out ... -j 8 --release`` in a
clone of commit 51ded03, whose ``build`` folder was that of run route 20 (its final database, GDS,
SPEF, synthesized netlist and build logs). It started at 16:05:46 and ended at 16:24:20, 1,114 s, on
the command's own count of its checks::

   signoff 1.6d: sheema_rst (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 248 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  bench        16 of 16 items passed, 393 s
   PASS  clocks       16 of 16 items passed, 535 s
   PASS  power        4 of 4 items passed, 689 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  drc          3 of 3 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1016 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 91 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=85.481 period_ns=0.909 setup_slack_ns=0.010652 hold_slack_ns=0.00732 ...
   SIGNOFF PASS sheema_rst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed (the lines above are a selection). The four that did not apply did not apply in run
route 20 either: the configuration freezes nothing, no view is listed for a rebuild, the kit has no antenna
rules, and no macro is a hardened block. The ``record`` check compared the 19 figures of
``runs/signoff.csv``, written by ``make signoff SIGNOFF_FLAGS=--record`` of run route 20, with this
run's, and each was equal. The planted faults were each caught by the check that the configuration
names:

===========================  ==========================================================
fault                        caught by
===========================  ==========================================================
``r1_sram_write_or``         bench, ``test=r1_r2_r3_merge_vectors``
``r2_hit_below_base``        bench, ``test=r1_r2_r3_merge_vectors``
``r3_no_separator_raise``    bench, ``test=r1_r2_r3_merge_vectors``
``s1_ring_out_overwrite``    bench, ``test=ring_collisions``
``s2_limit_below_base``      bench, ``test=commands_r2``
``crossing_single_flop``     crossings, synchronizer of ``ring.core.core_request``
===========================  ==========================================================

The notes of the run are those of run route 20: the SRAM timing and power are estimates on the
typical-only views, the DRC deck ran on 135 of the die's 672 windows, and the mutants check passed
with survivors 91 and 102, which are argued in the mutants record and not proved.

Not run
-------

The project's own checks are not part of the command and ran in ``make signoff`` of run route 20,
where every one passed. The build folder came from run route 20, which took its stages up to the
second repair round from run route 19. A ``make signoff`` from an empty build folder of commit
51ded03 was not run.
