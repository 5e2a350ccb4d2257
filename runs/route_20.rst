Route 20: third repair round, signed off
========================================

Run route 20 is run route 19 with the third round of the repair stage (commit dfcbea9). It ran as
``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit 14534a1 whose build folder held stages 1
to 9_eco_2 of run route 19, with the clone's files dated before them, so that make took them as
built. Those stages have the same inputs at both commits: 14534a1 adds only the third round after
them and empties ``signoff/pending``.

The third round read the extraction of the second, found the path that the second had left at
+5.0 ps of hold at FF, and added two hold buffers, on ``engine.tap_l1_row[216]`` and on
``upd_req_data[73]``. Both nets were routed by the first router session, with no violation, in
10 minutes for the whole round::

   [INFO RSZ-0032] Inserted 2 hold buffers.
   cells added 2, removed 0, unchanged 40117
   router violations 0

=============================  ================  ================
figure (repair stage)          before round 3    after round 3
=============================  ================  ================
setup at SS, ``func``          +10.7 ps          +10.7 ps
hold at FF, ``func``           +5.0 ps           +8.1 ps
hold at FF, ``shift``          +5.0 ps           +8.1 ps
setup at SS, ``shift``         +1,397.3 ps       +1,396.5 ps
=============================  ================  ================

The round printed ``wires destroyed 0`` although two nets gained a pin. Both nets had their wiring
in the database read back afterwards, and sign-off's routing and LVS checks found no open or short,
so the count was not looked into further.

Sign-off
--------

``make signoff`` ran the command with ``--record`` and then every own check in turn, 57 minutes in
all from the third round to the last check::

   PASS  electrical   13 of 13 items passed, 193 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  clocks       16 of 16 items passed, 436 s
   PASS  ir           2 of 2 items passed, 632 s
   PASS  drc          3 of 3 items passed, 946 s
   PASS  mutants      2 of 2 items passed, 1013 s
   figures: ... power_mw=85.481 period_ns=0.909 setup_slack_ns=0.010652 hold_slack_ns=0.00732 ...
   SIGNOFF PASS sheema_rst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   check_clock: PASS at slow in func
   check_ir: PASS at SS, worst 14.67 mV (2.33%) on VSS, limit 17.0 mV
   scan-shift: PASS, 9 chains, 6291 flops
   slvt: 3629 of 40119 standard cells are SLVT, 9.0% against at most 35%
   gds-layers: PASS, build/pnr/10_final.gds has no shape on M8 M9 V7 V8 (192 cells, 38 layers)
   check_floorplan: 563 passed, 0 failed

Sign-off's worst hold, +7.32 ps at FF in both modes, is the port path ``upd_req_data[74]`` into
``engine.cmd_remote_base[10]``, where the repair stage read +8.1 ps. The repair stage chooses the
port reference register over all four scenes in one session, and sign-off at each corner alone
(Paths of run route 20 by group).

====================================  ================  ================  ================
figure                                run route 11      run route 18      run route 20
====================================  ================  ================  ================
setup at SS                           +4.7 ps           +10.2 ps          +10.7 ps
hold at FF, both modes                +5.0 ps           +7.3 ps           +7.3 ps
IR drop at TT (``ir``), VSS           2.40%             1.92%             1.92% (13.4 mV)
own IR at SS on SS power, VSS         18.32 mV          14.67 mV          14.67 mV
clock pin slew at TT                  32.1 ps           39.8 ps           38.2 ps
``clk`` latest register at SS, FF     614.8, 411.0 ps   508.4, 317.0 ps   509.7, 316.9 ps
``clk`` spread at SS, FF              65.6, 53.0 ps     67.5, 41.9 ps     65.7, 41.7 ps
power at TT                           85.4 mW           85.5 mW           85.5 mW
SLVT share                            8.8%              9.1%              9.0%
placed standard cells                 39,757            40,113            40,119
port buffer item                      pass              fail              pass
====================================  ================  ================  ================

The release run followed on this database (Release 1.0).

Not run or checked
------------------

The stages up to the second repair round were not run again at commit 14534a1. The DRC deck ran on
135 of the die's 672 windows, as the command samples them. The mutants check passed with the
survivors 91 and 102 of the mutants record, argued and not proved.
