ECO 1: guard ranges on the database of run route 20
====================================================

Run eco 1 is the first run of the guard range ECO (``make signoff`` of commit 77c8f95, whose
``signoff`` target runs ``make eco-layout`` and then the ECO's sign-off). Its start is the final
database of run route 20, the signed-off layout of release 1.0, in a build folder that held route 20's
stages. It decided the form of the change and found three faults of the ECO's configuration.

The change
----------

The leaf check hits on ``!empty && above_base && below_limit``. Synthesis flattened the design and kept
names on flops only, so the new term enters at the flops: the empty flag register
``lookup.check.empty$_DFF_P_`` and the four permission bits of the registered leaf entry,
``engine.tap_leaf_entry[108]`` to ``[111]`` (synthesis named the entry register after the engine's tap
of it). Every scan flop of the kit has only an inverted output, so the stage forms
``QN(empty) AND NAND4(QN(perm 0..3))`` with a ``NAND4xp75`` and an ``AND2x2`` and moves the one
functional load of the empty flag (``_39345_/A``, an AND3) onto the new net. The scan input of the next
flop in the chain stays on the flag's own net. The stage traces the flag forward before the change and
stops if it reaches any register but the 65 bits of the result register
(``lookup.queue.push_data[...]``)::

   guard_eco: empty flag net _03153_: functional loads _39345_/A; scan loads lookup.stage9_bank[1]$_SDFF_PP0_/SI
   guard_eco: the empty flag reaches 65 result registers through 72 combinational cells, and no other register

The flow bars the ``xp`` cells in synthesis and repair, as the platform does, to ease pin access in
dense placement. For two cells that reason does not apply, and the NAND4 saves one cell over the
three-cell forms with the flow's cells (for example AND4, INV and AND2), which were tried once
and also routed clean.

Placement and routing
---------------------

Each cell takes the nearest free sites to the pins that it joins, freed by removing one decap cell;
the rest of each decap's sites is filled again. No other cell moved (the stage compares every component
of the two DEF files). Only the seven nets that the change touches lost their wiring, and the router,
run once on the whole database, rerouted those alone::

   guard_eco: cells added 2: guard_permission_nand (NAND4xp75_ASAP7_75t_L), guard_enable_and (AND2x2_ASAP7_75t_L)
   guard_eco: fill removed 2: FILLER_171_6982 (DECAPx10_ASAP7_75t_R) at 379.188-380.376 48.330, FILLER_171_6845 (DECAPx10_ASAP7_75t_L) at 371.790-372.978 48.330
   guard_eco: fill added 4: FILLER_ASAP7_75t_L at 372.546 48.330, DECAPx6_ASAP7_75t_L at 371.790 48.330, DECAPx2_ASAP7_75t_L at 379.944 48.330, FILLER_ASAP7_75t_L at 380.268 48.330
   guard_eco: router violations 0
   guard_eco: build/eco/pnr/11_guard.def: no cell moved, 162792 components before and 162796 after
   guard_eco: nets whose wiring differs from the input: 7

====================  ==============  ==============
net                   wire before     wire after
====================  ==============  ==============
``_03153_`` (empty)   79.58 um        69.32 um
``_00766_`` (bit 0)   5.98 um         6.32 um
``_00765_`` (bit 1)   2.97 um         3.33 um
``_00764_`` (bit 2)   11.97 um        12.44 um
``_03171_`` (bit 3)   4.59 um         4.81 um
``guard_permitted``   new             7.52 um
``guard_hit_enable``  new             10.62 um
====================  ==============  ==============

The router's first pass left 25 violations (11 of them M6 shorts) and its second none. The stage
took 11 minutes, 8 of them in detailed routing. No repair was needed: the new nets meet slew,
capacitance and fanout at both corners.

Changed paths
-------------

``make eco-paths`` times each layout at one corner a session, with its SPEF, in the mode ``func``
(ps):

===========================================  =========  =========  ========  ========
worst path                                   setup 1.0  setup 1.1  hold 1.0  hold 1.1
===========================================  =========  =========  ========  ========
whole design                                 +10.7      +10.7      +7.3      +7.3
empty flag to result register                +501.2     +490.1     +88.2     +107.2
permission bit 0 to result register          +753.9     +541.9     +20.8     +24.8
permission bit 1                             +756.6     +540.4     +19.6     +24.6
permission bit 2                             +742.3     +527.7     +28.2     +32.6
permission bit 3                             +757.2     +534.1     +27.3     +32.0
===========================================  =========  =========  ========  ========

The permission bits lose about 215 ps of setup, as they now drive the hit, but keep over 500 ps. The
compare and offset-add paths are not touched, and the worst path of the design is the same.

GDS comparison
--------------

``make eco-gds-diff`` (``eco/gds_diff.py``) compares the two GDS files layer by layer and by cell
reference. Every difference lies at one of three places: the empty flag's output (x 328 to 331 um,
y 54.3 um), the new cells (x 372 to 381 um, y 47 to 49 um) and the AND3's input (372.7, 38.2). 21 of
38 layers differ, the largest XOR being 2.78 um2 on M6 (60/0), the old and the new M6 run of the empty
flag's net. The references differ by 29 removed (two DECAPx10 and 27 vias) and 63 added (the two new
cells, four fill cells and 57 vias). The Vt implant layer (98/0) differs by 0.32 um2, where an RVT
decap was replaced by LVT cells.

Sign-off
--------

The command ran on the ECO's database with ``signoff/sheema_rst_guard.toml``. 27 checks passed,
among them ``equiv`` (the database against the patched RTL's netlist), ``rtl``, ``gatesim``,
``slack``, ``drc``, ``lvs``, ``routing``, ``mutants`` and ``faults`` (7 of 7, the copy without the new
term among them). Four failed on the configuration, not on the layout::

   FAIL  frozen       6 of 7 items passed, 116 s
           fail listed: 2 frozen.except names that match no change: FILLER_171_6845, FILLER_171_6982
   ERROR power        0 of 1 items passed, 82 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sheema_rst_guard: run once with --record, and commit it
   figures: ... setup_slack_ns=0.010652 hold_slack_ns=0.007319 ...

The frozen check does not count removed fill cells, so the two removed decap cells need no exception
and the list was emptied. The patched copy's runs carry the copy's vector folder in their names, so
the power workload names the run ``test=workload,cases=cases``. ``ir`` failed with ``power``. The
record needs a run with ``--record``, which the release run gives.

With the two fixes, ``signoff run signoff/sheema_rst_guard.toml --only frozen,power,ir`` on the same
database passed all three::

   PASS  frozen       6 of 6 items passed, 114 s
   PASS  power        4 of 4 items passed, 281 s
   PASS  ir           2 of 2 items passed, 499 s
   figures: power_mw=85.424

with the frozen figures cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 7 (ports, pins, pin order, outline, clock tree and placement: 0 changes each), and a
drop of 13.38 mV (1.91%) at TT. The own checks of ``make signoff`` that had run by then passed:
``feed-points``, ``check-clock``, ``check-ir``, ``eco-four-state``, ``scan-shift`` (9 chains, 6,291
flops), ``slvt``, ``gds-layers`` (no shape on M8, M9, V7 or V8) and ``eco-check-floorplan`` (563
passed).
