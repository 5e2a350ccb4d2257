Release 1.1
===========

Release 1.1 is release 1.0 with guard ranges, made as an ECO on release 1.0's final database. Its
runs, in order, all in one clone whose build folder began empty:

#. Run route 21: ``make signoff`` in a clean clone of commit 78bc741 (release 1.0) with an empty build
   folder, which rebuilt release 1.0's database and signed it off (record in Route 21). While its
   stages ran, the clone was moved forward to commit 00d5bae, which changes no input of those stages.
#. Run eco 2: ``make signoff`` of commit 00d5bae in that clone, which made the patched copy and its
   netlist, ran the ECO stage on route 21's final database, and signed off the ECO's database with
   ``signoff/sheema_rst_guard.toml`` and every own check. A first call, with ``--release --record``,
   built the copy, the netlist and the ECO's layout and then stopped at the command, which refuses to
   record in a release run (``SIGNOFF ERROR: CI and releases compare figures with the record; write
   it in a run of your own``). It was stopped during the own checks, and ``make signoff
   SIGNOFF_FLAGS=--record`` then found every stage built and ran the command and the own checks.
#. The release run: ``signoff run signoff/sheema_rst_guard.toml -D build=build --out ... -j 8
   --release`` on commit 5adb601, which adds the record of run eco 2 (``runs/signoff.csv``) to
   00d5bae.

The ECO
-------

The stage repeated run eco 1 line for line on route 21's database, which equals route 20's::

   guard_eco: the empty flag reaches 65 result registers through 72 combinational cells, and no other register
   guard_eco: cells added 2: guard_permission_nand (NAND4xp75_ASAP7_75t_L), guard_enable_and (AND2x2_ASAP7_75t_L)
   guard_eco: nets rerouted: _03153_, _00766_, _00765_, _00764_, _03171_, guard_permitted, guard_hit_enable
   guard_eco: detailed route attempt 1: exit 0, 590 s
   guard_eco: router violations 0
   guard_eco: build/eco/pnr/11_guard.def: no cell moved, 162792 components before and 162796 after
   guard_eco: nets whose wiring differs from the input: 7, listed in build/eco/pnr/reports/guard_wires.txt

Sign-off of run eco 2
---------------------

``make signoff SIGNOFF_FLAGS=--record``::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 141 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sheema_rst_guard: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks of the same ``make signoff`` ran on the ECO's database, 57 minutes for the command and
the checks together::

   check_clock: PASS at slow in func
   check_ir: PASS at SS, worst 14.66 mV (2.33%) on VSS, limit 17.0 mV
   four-state: PASS, 4 runs
   scan-shift: PASS, 9 chains, 6291 flops
   slvt: 3629 of 40121 standard cells are SLVT, 9.0% against at most 35%
   gds-layers: PASS, build/eco/pnr/11_guard.gds has no shape on M8 M9 V7 V8 (193 cells, 38 layers)
   check_floorplan: 563 passed, 0 failed
   views-lib: PASS at SS, 1318 arcs of 413 ports within 3 ps of flat timing, largest 0.000 ps
   10 passed, 0 failed

The clock tree reads as in release 1.0: insertion 509.7 ps and spread 65.7 ps at SS, 316.9 and 41.7 ps
at FF. The four-state run and the hand-off views ran on the patched copy and the ECO's database.

=====================================  ======================  ======================
figure                                 release 1.0 (route 21)  release 1.1 (eco 2)
=====================================  ======================  ======================
setup at SS, worst                     +10.652 ps              +10.652 ps
hold at FF, worst, both modes          +7.32 ps                +7.319 ps
cells added, removed, resized, moved   -                       2, 0, 0, 0
nets rerouted                          -                       7
synthesized cells                      33,023                  33,314
placed standard cells                  40,119                  40,121
power at TT, workload                  85.481 mW               85.424 mW
IR drop at TT (sign-off), VDD / VSS    1.71% / 1.92%           1.71% / 1.91%
wire length                            624,783 um              624,792 um
clock slew at TT, worst pin            38.2 ps                 38.2 ps
=====================================  ======================  ======================

The synthesized netlist of the patched RTL has 291 cells more than release 1.0's, because the mapping
of the whole design moves with one changed term. The ECO's database keeps release 1.0's 40,119 cells
and adds two, and ``equiv`` proves it equal to that netlist register by register. The workload's
activity differs too: the patched bench draws guard ranges in the workload's mixed part, and the run
takes 30,400 cycles against 30,428, so the two power figures (85.424 and 85.481 mW) do not compare the
layouts alone.

The release run
---------------

``signoff run signoff/sheema_rst_guard.toml -D build=build --out ... -j 8 --release`` on commit
5adb601, in the same clone and build folder, took 24 minutes::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  frozen       6 of 6 items passed, 176 s
   PASS  bench        16 of 16 items passed, 254 s
   PASS  rtl          6 of 6 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1187 s
   PASS  mutants      2 of 2 items passed, 1233 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 205 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sheema_rst_guard: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared the release run with run eco 2's figures and found all 21 items within their
bounds. Mutants left release 1.0's two survivors (91 and 102), which are argued in Mutants and not
proved.

Run route 22 later built every stage of release 1.1, release 1.0's included, in a clean clone of
commit 3fb653e from an empty build folder, and ``make signoff`` passed in it at commit b370b73 with the
same figures (record Route 22). The clone was moved forward before the sign-off stage, by commits that
change no input of a layout stage.
