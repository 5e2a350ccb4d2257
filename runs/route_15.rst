Route 15: the repair stage on a routed trial layout
===================================================

Run route 15 is a trial branch of commit f577248 with the grid of run route 13 less the feed-row M6
straps, started from the synthesis, floorplan and scan stages of run route 13, whose inputs are the
same. It was meant as a fallback should the feed stubs slow detailed routing as the full straps did.
It is not on main, and its layout has no GDS or sign-off. Its routed database served to try the
repair stage's changes before run route 17 reached them.

Detailed routing
----------------

Global routing ended without overflow, setup at -59.0 ps before its repair. The detailed router ran all
64 iterations in 59 minutes and stopped with one violation::

   violation type: Metal Spacing
       srcs: inst:lookup.l2_ram_0.macro net:net11535
       bbox = (96.1720, 56.6910) - (96.1870, 56.7090) on Layer M2

Run route 16 (the feed stubs with the tree builder's trunk) also ended its 64 iterations with one
violation, after about 95 minutes, and run route 17 (stubs and spine) routed clean in 50 minutes. So
a few leftover violations are not a matter of the grid, and the repair stage now routes the nets named
at the detailed router's last violations again, with its own changes.

Router in a session of its own
------------------------------

In run route 12 the repair stage's router stopped on DRT-1231 (a pin without access point) a minute
into its first pass, and the retry in the same session routed the whole design again. The repair
stage now writes the placed repair and runs the router in a new session, which reads the wires that the
database still holds, and retries there after removing the wires of the blocked cell's nets.

=====================================  ================================  ==============================
database                               attempt 1                         attempt 2
=====================================  ================================  ==============================
route 12, in one session (before)      DRT-1231 at ``entries[596]``      32,291 violations after pass 1
route 12, new session (stopped then)   DRT-1231 at ``entries[596]``      5,237 violations after pass 1
route 15, new session                  DRT-1231 at ``lk_rsp_tag[7]``     3,137, then 0 after 5 passes
=====================================  ================================  ==============================

Second round
------------

The first round on run route 15 took 13 slew buffers, 6 Vt swaps and 32 hold buffers, and its own
estimate read +13.3 ps of setup and +8.0 ps of hold. Extracted after routing, it read otherwise::

   after   func_slow   setup       -7.8      -10.2        2
   after   func_fast   hold        -4.3       -4.3        1

The hold miss is a scan path from ``separator_valid[1]`` to ``separator_valid[23]``. The launching
flop's clock to output fell from 64.6 to 30.6 ps, because a buffer of the first round took the
functional load off its output, while the clock arrivals stayed the same to 0.1 ps. A second round now
starts from the extraction of the first round's routing. On run route 15 it swapped 26 cells to a
faster Vt, added 2 hold buffers and routed clean in 25 minutes:

===========================  ============  ============  ============
scene                        before        round 1       round 2
===========================  ============  ============  ============
setup at SS, ``func``        -16.7         -7.8          +13.3
hold at FF, ``func``         +2.5          -4.3          +8.0
hold at FF, ``shift``        -3.9          -4.3          +8.0
hold at SS, ``func``         -4.4          +11.1         +18.1
===========================  ============  ============  ============

Not run or checked
------------------

The layout was not finished: no GDS, no sign-off, no IR drop. The repair stage was run by hand with
the stage's own commands on the run's database, outside ``make``, once with each change.
