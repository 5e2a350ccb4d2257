Route 17: the clock spine through detailed routing
==================================================

Run route 17 is ``make route`` in a fresh clone of commit e5cc2f8, which replaced the tree builder's
trunk by a spine of buffers from the ``clk`` pin along the taps (Sheema-RST run records, Clock tree:
where the insertion delay goes). It started from stages 1 to 6 of run route 16, whose inputs are the
same, and the clone was moved to commit f762e13 (repair stage in two rounds) before the repair stage.
The repair stage did not settle and was stopped, and run route 18 carried the same detailed route on.

============================  ==================================================================
stage                         result
============================  ==================================================================
clock tree                    24 trunk buffers removed, 10 spine buffers; 9 delay buffers ahead
                              of each west tap; latest register 507.7 ps and spread 45.3 ps at SS
                              (own check, placement parasitics); after repair setup +3.5 ps, hold
                              +3.5 ps
global route                  no overflow; before repair setup -56.1 ps, hold +0.3 ps; after
                              repair setup -1.0 ps at SS, hold +2.5 ps at FF
detailed route                0 violations after 17 iterations, 55 minutes
repair stage, first round     stopped in its router at 67 violations
============================  ==================================================================

The repair stage read, before any change::

   before  func_slow   setup      -32.9     -154.6       17
   before  func_fast   hold        -6.6      -92.1       31
   before  shift_fast  hold        -6.6     -100.9       33

It took 11 slew buffers, 31 Vt swaps and 262 hold buffers, and removed the wires of 272 changed nets
and of 1,110 nets beside the new cells. The router's first session stopped on DRT-1231 at
``lookup.root.key_gates[11].separator[16]``. The second started from 5,854 violations and stood at 83,
68 and 67 after its fourth to sixth passes, the last three in guide tiles of about 12 minutes each. It
was stopped there. The whole design had routed clean from its guides in 55 minutes, so above 100
added cells the repair stage now removes every wire and routes again from the guides (commit b2eaaaa).

The spine trades insertion delay for hold. With the common clock path of two taps now short, the
derates reach more of each path, and 262 hold buffers were needed for the 8 ps target at FF, against
15 in run route 10 with the tree builder's trunk and a 5 ps target.

Not run or checked
------------------

No final database, GDS or sign-off came from this run.
