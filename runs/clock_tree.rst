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

Mean ps per sink, ``func``, ``make`` target none (the script was run by hand on the database of run
route 11):

SS_TABLE

FF_TABLE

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

TRIALS

Not run or checked
------------------

CLOSING
