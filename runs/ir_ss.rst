IR drop at SS on SS power
=========================

Up to run route 11 the project's own IR check judged the slow corner with the cell power that sign-off's
power check computes at TT, drawn from 0.63 V. It read 18.87 mV (3.00%) on VSS in the tile from 52 to
102 um, 0.03 mV under the limit. The check now computes the cell power of the same workload window
(``mixed_start_ns`` to ``mixed_end_ns``) from the SS libraries, with the pin activities that sign-off's
power check recorded, and judges the SS drop against a target of 2.7% (17.0 mV). Macro power stays the
typical Liberty view plus the specification's assumed 2.5 mW and 3 mW, so every figure here is an estimate.

SS power on the route 11 layout
-------------------------------

The same check computed at TT gave 17.23 mW of standard-cell power against the 17.32 mW of sign-off's own
table (0.5% apart) and the same drops to within 0.04 mV, so the activity is carried over correctly. At SS
the cells draw 14.64 mW and the macros 68.22 mW, and the drop falls from 18.87 to 18.32 mV (2.91%). That
is still over the 17.0 mV target, and the check fails there as it should::

   check_ir: FAIL at SS, VSS drops 18.32 mV (2.91%) in tile 52-102 um, limit 17.0 mV


Cause
-----

The VSS grid of the route 11 layout was written out with ``write_pg_spice`` (1.23 million resistors, the
SS powers of the check's second pass) and solved in ngspice. The worst node voltage on each layer in the
tile from 52 to 102 um shows where the drop arises:

======  ===========  ====================
layer   worst (mV)   place (um)
======  ===========  ====================
M7      17.69        62.48, 55.38
M6      17.86        63.60, 55.38
M5      18.12        63.60, 53.09
M4      18.32        62.83, 57.70 (the ``l1_ram`` supply pin)
======  ===========  ====================

Only 0.6 mV lies between M7 and the macro's M4 rails, so M7 to M6, M6 to M5 and M5 to the rails and
macros are not the limit. Along the fed VSS strap at x = 52.50 um the voltage climbs 7.4 mV within the
first 4 um above the feed point at y = 29.70 um (1.75 mV over the first 0.93 um alone) and a further
8 mV over the next 21 um up to the middle of the core. The fed strap carries each point's current of
about 8 mA by itself at 0.74 ohm/um until M6 crossings spread it to the neighbouring M7 straps, and the
two side straps of the feed bundle reach it only through M6 straps 4.35 um apart. The limit is the feed
point to its M7 strap and the M6 straps around it.

Grid trials
-----------

Each trial rebuilt the grid on the route 11 layout (signal wires removed, power grid made anew with the
flow's power grid commands and the change) and ran the check at SS with the SS power. Placement, powers
and feed points were the same in every trial. Drops are the worst pin of each rail in each 50 um tile, mV.

==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
tile (um)   route 11    route 11    M7 x2       M7 x2       feed M6     feed M6     both        both
            VDD         VSS         VDD         VSS         VDD         VSS         VDD         VSS
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
2-52        13.63       16.20       12.93       15.39       10.88       12.04       10.13       11.16
52-102      17.20       18.32       16.23       17.09       13.77       14.31       12.72       12.98
102-152     17.57       17.48       17.32       17.07       13.06       12.71       12.68       12.31
152-202     17.28       14.63       16.94       14.13       12.90       10.57       12.48       9.93
202-252     14.66       11.21       14.45       10.98       10.54       7.42        10.26       7.11
252-302     11.75       9.11        11.83       8.98        9.65        6.57        9.43        6.23
302-352     11.22       9.34        10.80       9.24        10.55       7.75        10.26       7.61
352-402     10.77       9.10        10.52       8.91        8.62        6.87        8.19        6.65
402-452     10.33       7.74        10.07       7.45        7.95        5.65        7.62        5.32
452-502     9.46        6.47        9.22        6.37        6.97        4.41        6.76        4.30
502-552     10.58       6.07        10.31       5.99        7.95        4.19        7.72        4.11
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The busy L3 pair and leaf bank are chosen by the check's first pass, and the feed-row trials chose another
leaf bank, which moved 4.7 mA from the tile at 202 um to the tile at 302 um.

- M7 x2: a second set of M7 straps a quarter pitch over, so each net has a strap every 5 um on
  average instead of every 10 um. It gains 1.2 mV, because the vertical run along M7 is the smaller part.
- Feed M6: one more M6 strap of each net in each of the two gaps between regular M6 straps next to
  each feed row, eight straps in all. The worst drop falls to 14.31 mV on VSS.
- Both: 12.98 mV (2.06%) on VSS. The M6 share of the straps rises from 17.8% to 20.6% of the tracks,
  within the plan's 30%, and the free M6 tracks over each macro fall from 1,079 to 1,031.

A further trial put the eight added M6 straps next to the regular straps of their net around each feed
row instead of in the gaps, which would leave the gaps whole for signal routing. It read exactly the
figures of the M7 x2 trial (17.32 mV on VDD, 17.09 mV on VSS), so either the straps did not carry the
current there or the grid builder did not build them; which of the two was not checked.

The flow's grid took both changes in commit bbf1453. The feed points stay where the plan puts them, and
the power grid stage writes the same feed point file as before.

Feed stubs
----------

With the eight feed-row straps at full length, detailed routing took 90 minutes in run route 12 (39 in
run route 11), and runs route 13 and route 14 still had 37 and 141 router violations when they were
stopped after about two hours. Over the macros M6 is the only lengthwise layer, and the straps took 48
of its free tracks over every macro. The current that a feed-row strap carries leaves it within a few
microns of the feed point, so each strap is cut back to a stub centred on every planned feed point of
its net. The grid stage cuts the strap after the grid is built and removes its V5 and V6 cuts outside
the stubs. Same method as above (route 11 layout, SS power), with the grid stage's own code for the
full straps and the stubs (worst pin of each rail in each tile, mV):

==========  =======  =======  =========  =========  =========  =========
tile (um)   full     full     stub 16    stub 16    stub 8     stub 8
            VDD      VSS      VDD        VSS        VDD        VSS
==========  =======  =======  =========  =========  =========  =========
2-52        9.37     11.80    9.59       12.26      9.93       12.76
52-102      11.93    13.71    12.31      13.94      12.69      14.60
102-152     11.54    13.10    12.14      13.72      12.64      14.21
152-202     11.34    10.72    11.87      10.98      12.33      11.51
202-252     9.31     7.73     9.62       7.80       10.02      8.16
252-302     8.83     6.79     7.18       5.96       7.59       6.23
302-352     9.58     8.12     7.61       7.17       8.01       7.42
352-402     7.62     7.09     7.49       7.09       7.89       7.36
402-452     7.10     5.76     7.38       5.82       7.79       6.05
452-502     6.23     4.68     8.38       5.41       8.92       5.73
502-552     7.18     4.44     9.04       7.30       9.63       7.82
==========  =======  =======  =========  =========  =========  =========

The full straps read 13.71 mV here against 12.98 mV in the trial above, which placed the added straps
by hand at other heights. The stub runs chose another leaf bank than the full straps, which moved
4.7 mA from the tile at 302 um to the tile at 502 um. Stubs of 8 um read 14.60 mV (2.32%), 2.4 mV
inside the target, and take an M6 track over 16% of the strip's length instead of all of it. The
flow takes them (commit f577248).

Routed, the stubs did not settle the question of routing time. On the same placement, run route 16
took 1 h 48 min to one violation and run route 17 (with the clock spine) 50 minutes to none, while run
route 15, with no feed-row M6 at all, took 59 minutes to one violation. The full straps were therefore
not shown to be the cause of the long routing of runs route 12 to route 14.

Routed layout of the present flow
---------------------------------

The check at SS was run by hand on run route 18 after the repair stage's first round (its database and
extracted SPEF), with the pin activities of the sign-off power run of run route 11, since run route 18
had no sign-off. Both netlists come from the same synthesis, and run route 18's repair buffers take
the activity of the nets that they drive::

   logic power workload activity of .../activity/activity.tcl at SS, 162758 cells
   standard cell power 14.84 mW, macro power 68.22 mW
   check_ir: PASS at SS, worst 14.67 mV (2.33%) on VSS, limit 17.0 mV

==========  ==========  ==========  ==========
tile (um)   current mA  VDD mV      VSS mV
==========  ==========  ==========  ==========
2-52        3.55        9.47        12.47
52-102      21.58       12.76       14.67
102-152     21.81       12.66       14.25
152-202     17.99       12.40       11.37
202-252     10.18       9.84        8.25
252-302     5.10        7.51        6.30
302-352     9.77        7.87        6.86
352-402     11.58       8.03        7.25
402-452     8.75        7.72        6.08
452-502     8.45        8.93        5.94
502-552     13.07       9.63        7.82
==========  ==========  ==========  ==========

The routed layout reads within 0.07 mV of the stub trial on the route 11 layout (14.60 mV), 2.3 mV
inside the target. On the final database of run route 18, with the activity of its own sign-off run,
``make check-ir`` read the same 14.67 mV (2.33%) at SS and 13.58 mV (1.94%) at TT, and sign-off's
``ir`` read 1.92% at TT.

Not run or checked
------------------

The trials kept route 11's signal routing out of the picture, so the trial grid was not checked for
routing or DRC there. The first routed run of the changed flow (run route 12) routed with no violation,
but detailed routing took 90 minutes against 39 in run route 11, and runs route 13 and route 14 did not
finish it within the session (Sheema-RST run records, Clock tree: where the insertion delay goes). The
final database of run route 18 passed sign-off's ``ir``, but its sign-off as a whole failed one item
of another check. Run route 20, the signed-off layout of release 1.0, has the stubs, and ``make signoff``
read 14.67 mV (2.33%) at SS and 13.58 mV (1.94%) at TT there, with sign-off's ``ir`` at 1.92% on VSS
and 1.71% on VDD at TT. No SS power analysis of the macros exists, and their
current is the same at both corners in this check.
