Route 19: port buffers kept through repair
==========================================

Run route 19 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3adb772, from
synthesis to the final database, the whole sign-off command and the project's own checks. Against
run route 18 only one thing changed: after each repair in placement, the tree stage, global routing
and the repair stage, the loads that sit on an input port's net beside its buffers are moved behind
the nearest of them (``keep_ports_on_buffers`` in ``flow/settings.tcl``).

Cause
-----

``scan_en`` and ``scan_mode`` are held by case analysis in ``func``, so ``buffer_ports`` in the
global placement step passes them by. The repair that follows, with the case analysis lifted, builds
the tree of the 6,300 SE pins and left the SE pin of ``lookup.stage9_key[14]`` on the port net beside
two ``BUFx16f``, from ``4_global_place`` to the final database of run route 18. In this run the
global placement step printed::

   port scan_en: lookup.stage9_key\[14\]$_DFF_P_/SE moved to net13281

and on ``6_place.odb`` every input port other than ``clk`` and ``ring_clk`` drives buffers only.
Stages 1 to 8 gave the same figures as in run route 18 (tree stage setup +3.5 ps, global route
-56.1 ps before its repair, 32,936 um2).

=============================  =================================================================
stage                          result
=============================  =================================================================
detailed route                 0 violations after 12 iterations, 51 minutes
repair, first round            10 slew buffers, 30 Vt swaps, 269 hold buffers; every wire removed
                               (40,877 nets) and routed again from the guides
after the first round          setup -14.1 ps at SS (12 endpoints), hold +4.1 ps at FF in both
                               modes
repair, second round           3 slew buffers, 5 Vt swaps, 7 hold buffers; the router's first
                               session stopped on DRT-1231 at ``engine.sep_up_l2[29]``, the
                               second routed the changed nets clean
after the second round         setup +10.7 ps at SS, hold +5.0 ps at FF in both modes
final                          GDS, 40,117 placed standard cells (taps, fill and macros aside), 54% utilization
=============================  =================================================================

The whole flow took 2 h 34 min from synthesis to the GDS.

Sign-off
--------

::

   FAIL  electrical   13 of 14 items passed, 138 s
           fail pending/port_buffers: nothing fails under the pending row sheema_rst:electrical:port_buffers: remove the row
   PASS  slack        36 of 36 items passed, 141 s
   figures: ... power_mw=85.481 period_ns=0.909 setup_slack_ns=0.010652 hold_slack_ns=0.005028 ...
   SIGNOFF FAIL sheema_rst (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The port buffer item passed. The run failed only because ``signoff/pending`` still listed it, and
the row was removed (commit 14534a1). Every other check passed, ``lock`` among them.

Hold at FF
----------

Hold came out at +5.0 ps at FF, below the +6 ps that the repair stage keeps for flat timing at a top.
The path is ``engine.tap_l1_row[216]`` to ``engine.row_l1[216]``. After the first round the flop's
QN drove 22 fF at a slew of 134 ps and the path had +40.3 ps. The second round's slew repair put
``wire16779`` (``BUFx2``) on that net, the path lost 35 ps, and it read at least +8.06 ps in the
round's own estimate, where the new nets have no wire yet, but +5.0 ps once routed and extracted::

   30.13  279.34 ^ engine.tap_l1_row[216]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   17.85  297.19 ^ wire16779/Y (BUFx2_ASAP7_75t_SL)
   14.54  311.73 v _51458_/Y (OAI21x1_ASAP7_75t_R)
           5.03   slack (MET)

Every other hold path at FF had at least +8.0 ps. A third round was added that starts from the
extraction of the second (commit dfcbea9). Run route 20 is this run with that round.

Not run or checked
------------------

The own checks ran on this database as steps of ``make signoff`` and are recorded with run route 20,
whose database differs from this one by the third round only.
