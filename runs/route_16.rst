Route 16: the feed stubs with the tree builder's trunk
======================================================

Run route 16 is ``make route`` in a fresh clone of commit 6a31503 (the feed-row M6 straps cut to stubs
of 8 um, and the repair stage's router in a session of its own), started from the synthesis, floorplan
and scan stages of run route 13, whose inputs are the same. It was stopped after detailed routing, once
run route 17 had routed the same placement with the clock spine, and has no repair stage, GDS or
sign-off. Its placement is the one on which the clock spine was tried (Sheema-RST run records, Clock
tree: where the insertion delay goes).

============================  ==================================================================
stage                         result
============================  ==================================================================
power grid                    8 feed-row straps cut to stubs, 2,124 V5 and V6 cuts removed; M6
                              straps take 19.2% of the tracks at the middle of the strip, 17.8% at
                              the cut lines; worst cut 61.9% of the free M6 tracks over a macro
clock tree                    after repair setup +14.2 ps, hold +3.8 ps; latest register 609.4 ps
                              at SS (own check, placement parasitics)
global route                  no overflow; M6 resource 1,485,905 (1,450,773 with the full straps
                              in run route 13, 1,492,569 in run route 11); after repair setup
                              -12.2 ps at SS, hold -5.4 ps at FF
detailed route                all 64 iterations in 1 h 48 min, one violation left (M2 spacing at
                              an ``l2_ram_0`` pin)
============================  ==================================================================

Detailed routing with the stubs was no faster here than with the full straps in run route 12 (90
minutes), while run route 17 routed the same placement and grid clean in 50 minutes and run route 15,
without any feed-row M6, took 59 minutes to one violation. The time spent in the last iterations
follows a few hard spots more than the grid.

Not run or checked
------------------

The repair stage, the GDS and sign-off were not run. The IR drop of the stubs on a routed layout is
that of run route 17.
