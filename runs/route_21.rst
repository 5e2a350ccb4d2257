Route 21: release 1.0 rebuilt from an empty build folder
========================================================

Run route 21 is ``make signoff`` in a clean clone of commit 78bc741 with an empty build folder, the
target that signs off release 1.0 (now ``make signoff-1.0``). It started at 22:08 and wrote the GDS at
01:03, 2 h 55 min from synthesis, with a second run of the flow beside it for part of the time. While
its stages ran, the clone was moved forward to commit 00d5bae, the release commit of release 1.1,
which changes none of the inputs of release 1.0's stages (the eco folder, the ECO's sign-off
configuration, the sign-off and CI targets and documents only), so make rebuilt nothing.

Every stage repeated run route 20. The three repair rounds wrote the same timing tables as routes 19
and 20 (``eco_timing.txt`` of each round equal byte for byte), with the same repairs::

   [INFO RSZ-0032] Inserted 269 hold buffers.
   cells added 279, every wire removed (40877 nets)
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   cells added 2, removed 0, unchanged 40117
   router violations 0

and the final DEF and GDS equal those of run route 20: the DEF apart from its header lines, and the
GDS by ``flow/gds_compare.py`` (a KLayout XOR of all 38 layers, empty on every layer; the two files
differ only in the time stamps of the stream, 1,528 of 66,738,472 bytes).

Sign-off of release 1.0
-----------------------

The sign-off stage of the same ``make signoff`` ran the command and then every own check, 1 h 3 min
from the GDS to the last check, and 3 h 58 min in all from synthesis::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  slack        36 of 36 items passed, 225 s
   PASS  ir           2 of 2 items passed, 965 s
   PASS  drc          3 of 3 items passed, 1231 s
   PASS  faults       6 of 6 items passed, 130 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=85.481 ... setup_slack_ns=0.010652 hold_slack_ns=0.00732 ...
   SIGNOFF PASS sheema_rst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   check_ir: PASS at SS, worst 14.67 mV (2.33%) on VSS, limit 17.0 mV
   scan-shift: PASS, 9 chains, 6291 flops
   slvt: 3629 of 40119 standard cells are SLVT, 9.0% against at most 35%
   check_floorplan: 563 passed, 0 failed
   10 passed, 0 failed

The record check compared the run with the figures of run route 20 in ``runs/signoff.csv`` and found
all 21 within their bounds (the figures are equal). This is release 1.0's configuration passing on the
rebuilt database. The clock tree, IR and views checks gave the figures of run route 20 again.
