Route 8: scan inputs buffered
=============================

Run route 8 repeated run route 7 from the scan stitch with the flow of commit 514800e, which adds a
port buffer at every ``scan_in``. The placement is that of runs route 6 and route 7.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold (ps)
   * - after the clock tree and repair
     - +7.9
     - 0
     - +2.1 at FF
   * - after global routing and repair
     - +1.7
     - 0
     - +3.8 at FF
   * - routed, extracted
     - -12.3
     - -57.3
     - -4.7 at FF in ``shift``

The scan inputs no longer miss hold, and global routing ended with setup met for the first time in
these runs. Routing cost 14 ps of setup on the root compare into the L1 address, and two scan paths
in ``shift`` missed hold at FF by up to 4.7 ps, since global routing repairs with the ``func``
constraints only. The repair stage swapped 12 cells to SLVT and added 2 slew buffers and 11 hold
buffers, so it had to route again, and the router stopped at once as in runs route 5 and route 6::

   [ERROR DRT-1231] Pin lookup.queue.entries\[694\]$_DFF_P_/SE does not have access point

Every such stop so far was on a response queue flop (``entries[608]`` twice in run route 6,
``entries[694]`` here), while the repair stage of run route 7 routed without one. The retry freed
that flop's nets and routed the whole design again in about 50 minutes with no violations. The repaired
database met setup (+1.4 ps) and hold (+4.6 ps at FF in ``func``, +5.5 ps in ``shift``) at the
repair stage's own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold at FF (ps)
   * - after the repair stage, routed again
     - +1.4
     - 0
     - +4.6

The whole ``signoff`` run on this database is in Whole sign-off of run route 8.
