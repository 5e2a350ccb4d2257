Route 10: electrical repair at both corners
===========================================

Run route 10 ran the repair stage of commit 29e6fb2 on the routed database of run route 9, and then
the finish stage and a whole ``signoff`` run. It answers the slew miss of runs route 7 and route 8,
where the loads of one update engine net read up to 347.9 ps at FF against the 320 ps limit.

Cause
-----

The repair stage extracts the routed layout and runs ``repair_design`` with the slow and fast scenes
of both modes loaded, yet it left that net alone. A probe on the final database of run route 8,
with the same SPEF for both corners, showed why. Without a scene, the check listed one pin, at SS::

   place11953/A                          320.0  321.0   -1.0 (VIOLATED)

With ``-corner fast`` it listed 44, up to::

   _52454_/B                             320.0  347.9  -27.9 (VIOLATED)

``repair_design`` then buffered two nets and left all 44 FF pins as they were, so it judges slew at
the first scene only. The FF pin capacitance of the loads is larger than at SS, and on the resistive
lower layers the loads' slew at FF read 9% over that at SS (347.9 ps against 319.3 ps at
``_52454_/B``), while the driver's own slew was 14.5 ps. The project's extraction and ``signoff``'s
gave the same 347.9 ps.

Fix
---

The repair stage now runs ``repair_design -slew_margin 10``, so the SS check holds every pin 10%
below the limit, which covers the 9% seen at FF. On the route 8 database the probe's repair then
buffered 10 nets, and neither corner listed a pin over the limit afterwards (before routing the new
wires). The stage also writes each scene's slew, capacitance and fanout violators after its final
extraction (``eco_after_SCENE_electrical.txt``).

Result
------

On run route 9's routed database the repair found 13 nets over the margin and added 17 buffers, swapped
11 cells to a faster Vt and added 15 hold buffers (32 cells in all). The router started from 1,823
violations and finished in 16 minutes with none. The electrical reports after the final extraction
list no pin in any scene.

.. list-table::
   :header-rows: 1

   * - after the repair stage
     - route 9
     - route 10
   * - setup WNS at SS (ps)
     - +5.7
     - +4.7
   * - hold at FF (ps), ``func`` and ``shift``
     - +5.1, +5.2
     - +5.0, +5.2
   * - cells added
     - 16
     - 32
   * - router's first violations, minutes
     - 767, 15
     - 1,823, 16
