Whole sign-off of run route 3
=============================

``signoff run signoff/sheema_rst.toml -D build=...`` was run in full on the repaired database of run
route 3, six jobs. That database came from the RTL of commit 3f3ac11 and the flow of commit d3ed8ed
(clock nets on M4 to M7, grid of run route 2), with the repair stage as first written, before the
router retry and with the neighbour rerouting of commit c26188b. It cannot be rebuilt from a later
commit, whose RTL, grid and clock layers differ.

::

   SIGNOFF FAIL sheema_rst (not signed off): 22 passed; failed: gatesim, rtl, clocks; open: ir, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - route 2
     - route 3
   * - slack
     - setup -41.8 ps (131 endpoints), hold -9.4 ps at FF, -22.6 ps in ``shift``
     - setup -17.5 ps (5 endpoints, TNS -25.8 ps), hold met everywhere (+0.2 ps)
   * - clocks
     - port skew 64.3 ps against 45.5 ps
     - pass, port skew 17.1 ps, clock pin slew 55.4 ps at TT against 60
   * - electrical
     - ``scan_en`` slew 145 ns on 6,319 pins, 10 ports without a buffer
     - four ``scan_out`` ports without a buffer
   * - gatesim
     - ``test=both_resets`` fails on the routed netlist
     - pass (24 of 25 items; the failing item is the stale pending row)
   * - ir
     - 3.31% VDD, 3.25% VSS
     - 3.01% VDD, 3.27% VSS (same grid)
   * - rtl
     - pass
     - 93 registers and 6 L1 address inputs differ from the frozen RTL, which is newer
   * - drc, lvs, equiv, crossings, power, coverage, mutants
     - pass (mutants could not run)
     - pass (power 85.3 mW, mean clock arrival 548 ps at SS)

``clocks`` and ``gatesim`` failed only because ``signoff/pending`` still listed them; their rows
were removed. The setup miss is the root compare into the L1 address::

   fail setup/func/SS: -0.017538 ns (at least 0), lookup.root.key[1]$_DFF_P_/QN to lookup.l1_ram.macro/addr_in[0]; 5 of 15251 endpoints miss

The four scan outputs are driven straight from the last flop of their chains, since the chains are
stitched after the port buffers go in. The next fix is a buffer at each scan output in the stitch
stage. The IR figures are for the grid of run route 2; the new grid has not yet been judged by
``signoff`` on a routed database.

The project's own checks on the same database (``make`` targets with ``BUILD`` pointing at it):
``check-clock`` passed in both modes at both corners, ``four-state`` passed 4 runs, ``scan-shift``
passed all 9 chains (6,260 flops) once its ICGx4 model was added, ``slvt`` read 9.3%, ``gds-layers``
found no shape above M7, ``check-floorplan`` passed 561 checks, and ``check-ir`` failed at 3.31% on
VSS in the tile from 52 to 102 um.
