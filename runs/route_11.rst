Route 11: make signoff from a clean clone
=========================================

Run route 11 is ``make signoff`` in a fresh clone of commit 29e6fb2 with an empty build folder:
synthesis of the frozen RTL, the reduced stack, floorplan, scan, power grid, placement, clock tree,
global and detailed routing, the repair stage, finish and GDS, then the ``signoff`` command and the
project's own checks. Before its sign-off step started, the clone was moved on to commit fee3672,
which removes the two pending rows and writes ``runs/signoff.csv`` from run route 10 and changes no
input of the build.

The build repeated runs route 9 and route 10 exactly: global routing read the same -32.7 ps before
repair and inserted the same 183 hold buffers, the routed database gave the same figures before
repair, the repair stage added the same 32 cells and met setup by 4.7 ps, and the final DEF
matched route 10's line for line (the GDS files differ in 1,122 bytes, which were not examined).
The flow from synthesis to the GDS took 87 minutes (detailed routing 39, the repair stage 23), and
the sign-off step 27.

::

   SIGNOFF PASS sheema_rst: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   9 passed, 0 failed

``lock`` is not applicable in the clone because the locked limits are not beside it. The other
not-applicable checks are those of run route 10. The record check compared the run's figures with
``runs/signoff.csv`` and passed 21 of 21. The own checks gave the figures of run route 10:
``check-ir`` 16.99 mV (2.43%) on VSS at TT, ``scan-shift`` 9 chains and 6,291 flops, ``slvt`` 8.8%,
``check-floorplan`` 561 checks, ``four-state`` 4 runs, ``check-clock`` in both modes at both corners,
``gds-layers`` and the feed points.

Second run with the IR drop at SS
---------------------------------

The clone was then moved on to commit 1a7fba6, in which ``check-ir`` also judges the slow corner, and
``make signoff`` was run again. Nothing was rebuilt, and every sign-off step ran again.

::

   SIGNOFF PASS sheema_rst: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_ir: PASS at TT, worst 16.99 mV (2.43%) on VSS, limit 21.0 mV
   check_ir: PASS at SS, worst 18.87 mV (3.00%) on VSS, limit 18.9 mV
   9 passed, 0 failed

At SS the worst tile is the one from 52 to 102 um, which holds the L1 macro and carries 22.0 mA
and drops 17.7 mV on VDD and 18.9 mV on VSS. The SS figure takes the workload's cell power at TT and
draws it from 0.63 V, and every macro's power is the typical Liberty view plus the specification's
assumed figure, so it is an estimate that overstates the logic's current. It passes by 0.03 mV, and
any growth of the current in that tile, or of the grid's resistance there, would break it.

``make views`` was then run on the same build and wrote the hand-off views: the abstract LEF, the
netlist, Liberty timing models at SS, TT and FF, the SPEF, the GDS and both SDC files. The views
themselves were not checked beyond their being written without an error.
