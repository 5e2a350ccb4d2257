Route 18: the present flow through the repair stage
===================================================

Run route 18 is ``make final`` in a fresh clone of commit b2eaaaa, started from stages 1 to 9 (the
detailed route) of run route 17, whose inputs are the same. Only the repair stage differs from run
route 17: above 100 added cells it removes every wire and routes the design again from its guides, and
a second round starts from the extraction of the first.

=============================  =================================================================
stage                          result
=============================  =================================================================
detailed route (route 17)      0 violations after 17 iterations, 55 minutes
repair, first round            11 slew buffers, 31 Vt swaps, 262 hold buffers; every wire removed
                               (40,906 nets) and routed again from the guides: 0 violations after
                               17 iterations, 56 minutes (12 threads)
after the first round          setup -13.9 ps at SS (12 endpoints), hold +4.5 ps at FF in both
                               modes, +11.2 ps at SS
repair, second round           3 slew buffers, 7 Vt swaps, 9 hold buffers; the router's first
                               session stopped on DRT-1231 at a root separator flop, the second
                               routed the 12 cells' nets
=============================  =================================================================

The first round's own estimate, with the new cells' nets timed without wire, had read setup and hold
above their targets. Routed again as a whole, the extracted design lost 24 ps of setup against that,
which is what the second round is for.

On the database after the first round, with its extracted SPEF, the own clock check passed at SS and
FF in both modes: the latest register 508.4 ps after the pin at SS with 67.5 ps of spread, and
317.0 ps with 41.9 ps at FF (Sheema-RST run records, Clock tree: where the insertion delay goes).

Not run or checked
------------------

The second round's routing was still running when the session's work landed, so run route 18 has no
final database, GDS or sign-off, and its IR drop, paths and views were not measured.
