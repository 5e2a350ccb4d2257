Whole sign-off of run route 7
=============================

``signoff run signoff/sheema_rst.toml -D build=...`` was run in full on the repaired database of run
route 7, six jobs. That database is the first of the frozen RTL (commit 5d56949) to reach the end of
the flow: placement of run route 6, then the flow of commit b7124d8 from the scan stitch onwards,
with the grid of commit c26188b. The run was repeated with ``--record`` after ``signoff/pending`` had
been brought up to date, and ``runs/signoff.csv`` held its figures until the whole run on run route
8 replaced them.

::

   SIGNOFF FAIL sheema_rst (not signed off): 23 passed; failed: rtl, ir, clocks; open: slack, electrical, record
   SIGNOFF OPEN sheema_rst (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first line is the first run, the second the run with ``--record`` and the pending rows of this
record.

.. list-table::
   :header-rows: 1

   * - check
     - route 3
     - route 7
   * - slack
     - setup -17.5 ps (5 endpoints, TNS -25.8 ps), hold +0.2 ps
     - setup -12.1 ps (3 endpoints, TNS -15.7 ps), hold +5.3 ps
   * - clocks
     - pass, port skew 17.1 ps, clock pin slew 55.4 ps at TT
     - clock pin slew 77.3 ps at TT against 60 on 86 pins; port skew passes
   * - electrical
     - four ``scan_out`` ports without a buffer
     - 20 pins at FF over the 320 ps slew limit by at most 9.3 ps; ports pass
   * - ir
     - 3.01% VDD, 3.27% VSS (grid of run route 2)
     - 2.36% VDD, 2.39% VSS at TT (new grid); passes
   * - rtl
     - 93 registers and 6 L1 address inputs differ (older RTL)
     - passes
   * - gatesim, equiv, drc, lvs, crossings, power, coverage, mutants
     - pass
     - pass (power 85.4 mW)

``ir`` and ``rtl`` failed in the first run only because ``signoff/pending`` still listed them, and
their rows were removed. The setup miss is again the root compare into the L1 address::

   fail setup/func/SS: -0.01211 ns (at least 0), lookup.root.key[27]$_DFF_P_/QN to lookup.l1_ram.macro/addr_in[5]; 3 of 15313 endpoints miss, by 0.01565 ns in all

The repair stage had met setup with nine Vt swaps (+5.7 ps at its own extraction), but it also
added 24 hold buffers for the unbuffered ``scan_in[1]`` and one slew buffer, and the detailed
router then routed the whole design again, which lost the margin. Run route 8 buffers every scan
input so that the repair stage can do without new cells.

The clock slew miss lies in the gated branches of the root separators. The 32 registers of one
separator are spread over up to 124 x 53 um, one beside each compare, and the tree builder put the
leaf buffers of these branches up to 40 um from their registers::

   fail slew/func/TT: 77.257 ps (at most 60), lookup.root.key_gates[1].separator[9]$_DFFE_PP_/CLK; 86 of 6291 pins over
   clkbuf_2_0_0_lookup.root.key_gates[1].gate.gated_clk at (42.9, 96.1) um, 12 registers at y = 57 um

The electrical miss is one update engine net, driven from an AO21 through a BUFx6f and a BUFx24 that
placement repair inserted, to 89 pins::

   fail slew/func/FF: 20 pins over; worst _52454_/B 0.3293 ns (at most 0.32)

The project's own checks on the same database: ``check-clock`` passed in both modes at both corners
(``clk`` insertion 541.9 to 600.7 ps at SS, 58.8 ps skew, macro clocks 51.1 ps ahead on average),
``check-ir`` passed at 16.98 mV (2.43%) on VSS, ``four-state`` passed 4 runs, ``scan-shift`` passed
all 9 chains (6,291 flops), ``slvt`` read 8.7%, ``gds-layers`` found no shape above M7,
``check-floorplan`` passed 561 checks, and the feed points of the grid stage match the
configuration. ``check-clock`` judges clock pin slew only against limits that the SDC sets, and the
SDC sets none, so it does not see the 60 ps limit that ``signoff`` applies at TT.
