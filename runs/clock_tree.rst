Clock tree: where the insertion delay goes
==========================================

Run route 11 clocked its registers 549 to 615 ps after the ``clk`` pin at SS, with 65.6 ps of skew, on
a strip 560 um long. The 5% derates charge about 10 ps of setup and of hold for every 100 ps of clock
path below the point that launch and capture share, so the parts of the tree that buy nothing were
looked for.

Breakdown of run route 11
-------------------------

``flow/clock_breakdown.tcl`` traces every sink of ``clk`` back to the pin on the final database with
its extracted SPEF, one corner in each session, and splits its arrival into parts:

* input: from the pin to the root buffer of the tree, which the tree builder puts at the middle of
  the taps, 280 um east of the pin, with the two repair buffers on that wire;
* trunk: the tree builder's buffers from the root to the channel taps;
* balance: the tree builder's delay buffers (``delaybuf_*``) and the taps' own delay buffers, which
  hold every tap to the latest;
* tap: the channel tap buffer;
* branch: buffers below the tap that drive clock gates;
* gate: the clock gate;
* leaf: buffers below the tap or the gate that drive registers, and the last wire.

Mean ps per sink in ``func`` on the database of run route 11 (the script has no make target and was
run by hand). The row ``none`` holds the SRAM clocks that hang on the trunk above every tap.

At SS::

   tap           sinks     count   input   trunk balance     tap  branch    gate    leaf     mean      max
   clock_tap_0   macro         1   140.1   156.7   115.5    24.1    75.3    60.1     0.0    571.9    571.9
   clock_tap_0   register   1463   140.1   156.7    94.1    24.8    52.5    21.2    92.0    581.5    614.8
   clock_tap_1   macro         2   140.1   126.5   154.6    26.8     0.0    59.5     0.0    507.4    507.9
   clock_tap_1   register   1203   140.1   126.5   154.6    33.0     0.0     0.0   130.3    584.4    598.9
   clock_tap_2   macro         2   140.1   126.5   155.6    31.5     0.0    60.0     0.0    513.7    514.0
   clock_tap_2   register   1215   140.1   126.5   155.6    39.6     0.0     0.0   126.0    587.9    599.9
   clock_tap_3   macro         2   140.1   126.5   184.3    25.0     0.0    58.1     0.0    534.0    534.1
   clock_tap_3   register    457   140.1   126.5   184.3    28.1     0.0     0.0   101.7    580.7    588.6
   clock_tap_4   macro         2   140.1   126.5   187.4    24.9     0.0    58.2     0.0    537.1    537.1
   clock_tap_4   register     85   140.1   126.5   187.4    27.6     0.0     0.0    83.8    565.5    569.4
   clock_tap_5   macro         2   140.1   119.0   193.0    24.7     0.0    58.0     0.0    534.8    534.8
   clock_tap_5   register    295   140.1   119.0   193.0    27.1     0.0     0.0    97.7    576.9    581.3
   clock_tap_6   macro         2   140.1   119.0   163.1    23.5    50.3    59.8     0.0    555.8    559.9
   clock_tap_6   register   1409   140.1   119.0   149.3    23.3    59.8    23.2    76.2    590.8    601.7
   clock_tap_7   register     28   140.1   119.0   240.7    28.1     0.0     0.0    57.4    585.4    588.9
   clock_tap_8   macro         2   140.1   134.4   173.4    22.4     0.0    56.5     0.0    526.9    526.9
   clock_tap_9   macro         1   140.1   138.4   178.5    23.0     0.0    56.0     0.0    536.0    536.0
   none          macro         3   140.1   125.5   220.3     0.0     0.0    61.3     0.0    547.1    559.6


At FF::

   tap           sinks     count   input   trunk balance     tap  branch    gate    leaf     mean      max
   clock_tap_0   macro         1   103.6   108.9    70.0    14.7    46.8    31.1     0.0    375.1    375.1
   clock_tap_0   register   1463   103.6   108.9    56.5    15.5    32.2    11.9    57.1    385.7    411.0
   clock_tap_1   macro         2   103.6    79.8    93.6    16.2     0.0    30.4     0.0    323.6    324.1
   clock_tap_1   register   1203   103.6    79.8    93.6    22.2     0.0     0.0    80.6    379.8    395.1
   clock_tap_2   macro         2   103.6    79.8    95.7    19.0     0.0    30.5     0.0    328.7    329.1
   clock_tap_2   register   1215   103.6    79.8    95.7    26.9     0.0     0.0    77.4    383.4    393.7
   clock_tap_3   macro         2   103.6    79.8   112.1    15.0     0.0    29.8     0.0    340.3    340.4
   clock_tap_3   register    457   103.6    79.8   112.1    18.0     0.0     0.0    64.6    378.1    384.7
   clock_tap_4   macro         2   103.6    79.8   115.1    15.1     0.0    30.0     0.0    343.6    343.6
   clock_tap_4   register     85   103.6    79.8   115.1    17.7     0.0     0.0    53.6    369.8    372.9
   clock_tap_5   macro         2   103.6    73.5   117.9    14.9     0.0    29.8     0.0    339.7    339.8
   clock_tap_5   register    295   103.6    73.5   117.9    17.2     0.0     0.0    63.0    375.3    378.8
   clock_tap_6   macro         2   103.6    73.5    99.7    14.3    31.0    31.0     0.0    353.2    354.0
   clock_tap_6   register   1409   103.6    73.5    91.1    14.1    36.2    13.0    46.4    377.9    386.9
   clock_tap_7   register     28   103.6    73.5   147.9    17.5     0.0     0.0    37.2    379.7    382.7
   clock_tap_8   macro         2   103.6    88.1   106.7    13.6     0.0    29.1     0.0    341.2    341.2
   clock_tap_9   macro         1   103.6    92.0   109.6    13.7     0.0    28.7     0.0    347.7    347.7
   none          macro         3   103.6    79.6   135.4     0.0     0.0    32.0     0.0    350.7    355.7


What each part is for:

* The input part is the cost of the root standing at the middle of the strip. It is shared by every
  sink, so it costs nothing under the derates, but it adds to the latency that the chip must balance.
* The trunk, about 120 to 160 ps at SS, takes the clock 250 to 275 um from the root to the end taps.
* Balancing is the largest part that is not shared: 94 to 241 ps at SS. The tree builder delays every
  tap's branch to match the deepest one, which is the west tap, whose root separators sit behind clock
  gates (the gate adds about 60 ps), and whose trunk is the longest because the root is at the middle.
  The flow's own tap balance then adds one or two buffers of about 24 ps to taps whose registers come
  more than 12 ps early.
* Below the tap, about 130 ps for 1,200 registers in four levels, plus the gate on gated registers.

Trials at the tree stage
------------------------

Each trial ran ``flow/cts.tcl`` with one change on the placement of run route 11, four threads, and
was judged by the latest register arrival at SS as the tree builder's estimate gives it, and by
setup at SS and hold at FF after the stage's own repair (placement parasitics, both modes' scenes of
``func`` only). The last two rows are the changed flow on its own placement (with the power grid of the
IR record), carried on through global routing.

==============================================  ===========  ==========  ==========  ====================
tree                                            latest (ps)  setup (ps)  hold (ps)   at global route
==============================================  ===========  ==========  ==========  ====================
route 11 flow, clock wires estimated as M5      613.0        +1.4        +1.9        -0.2 ps TNS
wires estimated as M6 lengthwise, M5 across     555.0        +5.0        +3.0        not run
the same, tree builder's latency balancing off  571.7        +2.9        -31.9       not run
the same, sink clusters of 30 within 80 um      567.1        +4.2        +2.3        not run
M6 and M5 estimate, new grid (run route 12)     553.4        +13.4       +4.0        -40.3 ps, 1,358 hold
M5 estimate, new grid (run route 13)            616.7        +7.8        +2.5        -6.5 ps, 198 hold
==============================================  ===========  ==========  ==========  ====================

The M6 and M5 estimate takes about 58 ps out of every path at SS. With the latency balancing of the
tree builder off, the flow's own tap balance added the same delay back as buffers ahead of the taps, and
hold after repair was much worse, so that was not kept. Larger sink clusters gave a worse tree.

At global routing the estimate of run route 12's tree proved too low: the global routes made its
clocks later and less even than the tree builder had assumed, 1,495 registers missed hold by up to
31.9 ps before repair, and setup after repair stood at -40.3 ps against -6.5 ps for the M5 estimate on
the same placement. After detailed routing the repair stage recovered setup by Vt swaps alone.

Routed tree of run route 12
---------------------------

Run route 12 built the tree with the M6 and M5 estimate on the new grid and routed it. Its routed
database, with the extraction that the repair stage starts from (``9_route.odb`` and ``9_eco_in.spef``;
the repair stage does not touch the clock tree), gave at SS:

At SS::

   tap           sinks     count   input   trunk balance     tap  branch    gate    leaf     mean      max
   clock_tap_0   macro         1   138.8   168.2   121.7    24.2    76.3    60.2     0.0    589.3    589.3
   clock_tap_0   register   1466   138.8   168.2   102.2    25.0    48.3    21.5    92.1    596.0    627.5
   clock_tap_1   macro         2   138.8   125.4   129.2    26.8     0.0    59.6     0.0    479.8    480.4
   clock_tap_1   register   1195   138.8   125.4   129.2    33.3     0.0     0.0   131.0    557.6    576.0
   clock_tap_2   macro         2   138.8   125.4   130.4    29.9     0.0    58.9     0.0    483.5    483.7
   clock_tap_2   register   1216   138.8   125.4   130.4    34.4     0.0     0.0   122.3    551.3    564.4
   clock_tap_3   macro         2   138.8   125.4   162.6    25.5     0.0    58.3     0.0    510.6    510.6
   clock_tap_3   register    461   138.8   125.4   162.6    28.9     0.0     0.0   103.6    559.2    568.5
   clock_tap_4   macro         2   138.8   125.4   165.5    25.1     0.0    58.3     0.0    513.1    513.2
   clock_tap_4   register     88   138.8   125.4   165.5    28.0     0.0     0.0    83.2    540.9    544.5
   clock_tap_5   macro         2   138.8   114.0   144.1    27.4     0.0    58.0     0.0    482.3    482.6
   clock_tap_5   register    290   138.8   114.0   144.1    29.9     0.0     0.0    98.2    525.0    531.8
   clock_tap_6   macro         2   138.8   114.0    89.5    27.9    78.1    61.3     0.0    509.7    509.7
   clock_tap_6   register   1414   138.8   114.0    97.4    28.0    60.2    23.3    76.7    538.5    552.8
   clock_tap_7   register     25   138.8   114.0   192.0    26.0     0.0     0.0    56.9    527.7    529.6
   clock_tap_8   macro         2   138.8   125.4   150.9    22.4     0.0    56.6     0.0    494.1    494.2
   clock_tap_9   macro         2   138.8   127.5   152.0    22.3     0.0    59.8     0.0    500.5    503.9
   none          macro         2   138.8   114.0   191.9     0.0     0.0    58.0     0.0    502.6    503.0

The own clock check on the same database::

   check_clock: FAIL at slow in func, clk insertion 627.5 ps over the target of 560.0 ps; clk skew 108.1 ps over the target of 70.0 ps
   check_clock: FAIL at fast in func, clk insertion 424.7 ps over the target of 370.0 ps; clk skew 88.0 ps over the target of 45.0 ps

(the FF target then read 300 ps and was set to 370 ps from the derivation in the specification
afterwards; the FF figures are the same). Routed, the west tap's trunk took 168 ps instead of 157 and
its balancing 102 ps, while the other taps came 40 to 60 ps earlier than in run route 11, so the
latest register moved later and the spread grew to 108.1 ps. The estimate that had taken 58 ps out at
the tree stage did not hold once the tree was routed, and the flow went back to the M5 estimate.

Targets
-------

The specification now sets the targets for ``clk`` in ``func`` (Clock distribution, Insertion delay
and skew): the latest register at most 560 ps after the pin at SS and 370 ps at FF, the spread at most
70 ps and 45 ps. They are the parts of the deepest branch without any balancing of its own. The own
clock check holds the tree to them, and neither run route 11 (614.8 ps at SS) nor run route 12 meets
them.

On the placement of run route 13 (the present flow), the tree as built gives 616.1 ps and 46.8 ps of
spread at SS and 406.5 ps at FF in the own check with placement parasitics. Two more trials there judged
each tap by its latest register instead of its mean, once with the tree builder's latency balancing and
once without it. The latest register of a tap includes its SRAM clocks counted 40 ps late, which set the
target for all taps higher: before repair the taps ended at 591 to 697 ps and at 542 to 640 ps, both
worse, and the trials were stopped.

A further trial on the placement of run route 16 judged each tap by its latest register with the SRAM
clocks left out. Before the tap balance, the latest registers per tap read (ps at SS, tree stage)::

   tap          clk_tap_0  clk_tap_1  clk_tap_2  clk_tap_3  clk_tap_4  clk_tap_5  clk_tap_6  clk_tap_7
   latest        564.9      555.2      601.7      584.4      575.2      585.3      582.0      590.1

So the west tap is not the latest once its registers are judged by their latest arrival. The tree
builder's own delay buffers above the taps, 155 ps ahead of ``clk_tap_2`` in run route 11, already
carry every tap past the west tap's gated registers, and the flow's balance only adds to that. With the
balance judged this way the latest register rose to 612.0 ps, setup before repair fell to -111.1 ps
on the root separator gate enables, and the trial was stopped.

The part that sets the insertion is therefore the tree builder's balancing to its own estimate of the
deepest branch, on a trunk that runs 280 um from the pin to a root in the middle of the strip and back
250 um to the west tap. A trunk rooted at the pin with the taps along it would take about 160 um of
wire off the deepest path, but the tree builder then no longer balances the gated branches, and that
needs a balance of the flow's own. It was not built in this session.

Spine from the pin
------------------

The trunk that the tree builder makes runs from a root in the middle of the strip. The flow now removes
it after the tree is built (24 buffers on the placement of run route 16, among them the 15 delay
buffers ahead of the taps) and drives the taps from a chain of BUFx16f buffers, one beside each tap, from
the ``clk`` pin east along the row of taps. The tree below each tap stays as the tree builder made it,
and the flow's tap balance then delays the taps near the pin. On the placement of run route 16, with the
own clock check on the tree stage's database (placement parasitics, ``func``):

===============================  ==========  ==========  ==========  ==========
tree                             SS latest   SS spread   FF latest   FF spread
===============================  ==========  ==========  ==========  ==========
tree builder's trunk (main)      609.4       36.8        406.1       34.9
spine from the pin               507.7       45.3        322.8       40.6
===============================  ==========  ==========  ==========  ==========

The tap balance put 9 delay buffers ahead of each of the two west taps and none ahead of ``clk_tap_6``,
the latest tap on the spine (mean register arrivals before balancing 273.5 ps at the west tap and
482.9 ps there). With the stage's own repair, setup ended at +3.5 ps and hold at +3.5 ps, against
+14.2 ps and +3.8 ps with the tree builder's trunk. The common clock path of two taps is now shorter,
so more of each path is derated. The spine is in the flow from commit e5cc2f8.

Routed, in run route 18 (the detailed route of run route 17 after the repair stage's first round,
which leaves the clock nets as they are but routes every net again from its guides), the own clock
check on the extracted SPEF gave::

   clock tree at the slow corner in mode func, parasitics extracted, build/pnr/9_eco.spef
   clock      cells  flops insert_min insert_avg insert_max     skew  macros macro_min macro_max   advance
   clk         1003   6155     440.9     475.2     508.4     67.5      19     402.2     475.4      51.9

   clock tree at the fast corner in mode func, parasitics extracted, build/pnr/9_eco.spef
   clk         1003   6155     275.1     295.3     317.0     41.9      19     245.1     282.2      33.0

   check_clock: PASS at slow in func
   check_clock: PASS at fast in func
   check_clock: PASS at slow in shift
   check_clock: PASS at fast in shift

The latest register comes 106 ps earlier than in run route 11 at SS, within the 560 ps target, and the
spread of 67.5 ps is 2.5 ps inside its target of 70 ps. The spine costs hold instead: 262 hold buffers
in the first repair round against 15 in run route 10 (Sheema-RST run records, Route 17: the clock
spine through detailed routing). The check was run by hand on that intermediate database, not by
``make signoff`` on a final one.

Not run or checked
------------------

The spine was carried through to the signed-off layout of run route 20 (release 1.0), where
``make signoff`` read the latest register at 509.7 ps with 65.7 ps of spread at SS and 316.9 ps with
41.7 ps at FF. Runs route 13 and route 14
(the M5 estimate on the new grid) were stopped in detailed routing. The breakdown of run route 12 was
taken before its repair stage, whose final database was not reached. Shift mode was not broken down.
