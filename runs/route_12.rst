Route 12: the closure flow from a clean clone
=============================================

Run route 12 is ``make final`` in a fresh clone of commit bbf1453 with an empty build folder. That
commit added the M6 straps at the feed rows and the second M7 strap set (Sheema-RST run records, IR
drop at SS on SS power), the clock tree estimated with M6 lengthwise and M5 across (Clock tree: where
the insertion delay goes) and hold repaired to 8 ps. Before the repair stage started, the clone was
moved on to commit 68786e1, which changes only inputs of that stage: the shift mode's constraints
(scan enable held at the scan flops, so that the registers behind clock gates are timed in ``shift``)
and the repair stage's setup target of 10 ps. No input of an earlier stage differs between the two
commits, so the run is the flow of 68786e1 and of every later commit up to the final one, which
changes no input of the build.

Stages
------

============================  ==========  ==================================================================
stage                         ended       result
============================  ==========  ==================================================================
synthesis to placement        02:28       cut report: worst cut 64.3% of the free M6 tracks over
                                          ``l2_ram_1`` (62.2% in run route 11), 1,031 free tracks over
                                          each macro (1,079)
clock tree                    02:34       latest register 553.4 ps at SS (estimate); after repair setup
                                          +13.4 ps, hold +4.0 ps
global route                  02:47       no overflow; before repair setup -62.3 ps, hold -31.9 ps on 1,495
                                          endpoints; after repair setup -40.3 ps, 1,358 hold buffers
detailed route                04:17       0 violations after 90 minutes (39 in run route 11)
repair stage                  not ended   rerouting, 66 router violations after 12 iterations at landing
============================  ==========  ==================================================================

The repair stage read, before any change::

   before  func_slow   setup      -43.8     -145.4        8
   before  func_fast   hold       -15.8     -661.2      114
   before  shift_fast  hold       -15.8     -666.8      115

Vt swaps on 30 cells took setup to +10.1 ps in that session, and 269 hold buffers took hold to +8.1 ps
at FF in both modes. The reroute that followed started from 32,291 router violations, as in runs
route 6 to route 8 and unlike routes 9 to 11, whose repair stage rerouted only the changed nets.

The reroute was still running when the session's work had to land, and the run was stopped there, so
run route 12 has no final database, GDS or sign-off. Its routed tree was measured before the repair
stage (Sheema-RST run records, Clock tree: where the insertion delay goes): 627.5 ps of insertion and
108.1 ps of spread at SS, later and wider than run route 11's, and the flow went back to the clock
estimate of run route 11.

What failed or went unchecked
-----------------------------

* The repair stage's reroute started from the whole design again (32,291 violations) instead of the
  changed nets, and ran past 90 minutes. Why the reroute is sometimes whole and sometimes incremental
  is still not known.
* Detailed routing took more than twice as long as in run route 11. The M6 straps at the feed rows
  leave gaps of six tracks between straps over the macros, which is the likely cause, but the router's
  violations were not examined.
* The figures after the repair stage (setup at SS, hold at FF in both modes, slew, IR drop on the
  routed grid, DRC and LVS) were not reached.
