Shift-mode checks of unclocked registers and unconstrained endpoints
====================================================================

The placement check of CI (``flow/check_gp.tcl``) ran ``check_setup`` without ``-unconstrained_endpoints``
and ``-no_clock`` in ``shift``, and the clock check (``flow/check_clock.tcl``) only noted a register
clock pin without a rising edge. Both rested on the premise that the timer passes no clock through a
clock gate whose test enable is held at 1. That was true of the shift SDC of runs route 2 to route 11,
which held the ``scan_en`` port at 1, and stopped being true at commit a7740f5, which holds the scan
flops' ``SE`` pins instead. With the old case back in ``constraints/shift.sdc`` CI passed and the
2,147 gated flops had no clock in ``shift``.

Commit 49237af runs the same ``check_setup`` in both modes and makes the clock check fail on any
register or SRAM clock pin without a rising edge. The clock walk used to pass a cell only where the
timer carried a clock on its output, so it never reached the registers behind a gate that the timer
left unclocked. It now also passes buffers, inverters and clock gates by their library function.

Runs
----

Both scripts of 49237af ran on the databases of run route 22 (a clean build of commit 3fb653e):
release 1.1's placed database ``6_place.odb`` (the ECO changes no placement), release 1.0's final
database ``10_final.odb`` and release 1.1's final database ``11_guard.odb`` with its SPEF. The old case
was run from a scratch copy of the constraints in which the one line of the shift SDC was replaced::

   set_case_analysis 1 [get_ports scan_en]

================================  =====  ==================================  ==================================
check                             mode   present SDC                         old ``scan_en`` case
================================  =====  ==================================  ==================================
check_gp, ``6_place.odb``         func   PASS                                (not run, the line is shift only)
check_gp, ``6_place.odb``         shift  PASS                                FAIL, 2,617 unconstrained endpoints
check_gp, ``10_final.odb``        both   PASS                                not run
check_gp, ``11_guard.odb``        both   PASS                                FAIL, 2,617 unconstrained endpoints
check_clock, ``11_guard.odb``     both   PASS at SS and FF                   FAIL at SS and FF, 2,166 pins
check_clock, ``6_place.odb``      both   no pin without an edge (see below)  FAIL at SS, 2,166 pins
================================  =====  ==================================  ==================================

The lines of the failing runs::

   Warning: There are 2617 unconstrained endpoints.
     scan_out[1]
     acc_key[11]$_SDFFCE_PN0P_/SI
   check_gp: FAIL shift has unconstrained, unclocked or looped timing
   check_gp: FAIL 1 problems

   clk         1003   4008     444.0     480.0     506.5     62.6       0         -         -         -
   clock pins without a rising edge, the first ten of each clock
     clk       lookup.root.key_gates[9].separator[9]$_DFFE_PP_/CLK
   FAIL 2166 register or macro clock pins of clk get no rising edge in shift
   check_clock: FAIL at slow in shift, 2166 register or macro clock pins of clk get no rising edge in shift

The 2,617 endpoints are 2,146 ``SI`` pins behind the gated flops, the 470 ``D`` pins of the L1 and L2
row registers (``engine.tap_l1_row``, ``engine.tap_l2_row``), which the L1 and L2 SRAMs feed alone, and
``scan_out[1]``. The 2,166 clock pins are the 2,147 gated flops and the 19 SRAMs, which
leave 4,008 of the 6,155 ``clk`` registers timed. ``-no_clock`` reported no unclocked register in the
old case, so it is the unconstrained endpoint check that fails.

With the present SDC every one of the 6,155 ``clk`` registers and 19 SRAM clock pins and the 136
``ring_clk`` registers gets a rising edge in both modes, and the clock figures of ``11_guard.odb`` are
those of release 1.1 (509.7 ps latest register and 65.7 ps spread at SS, 316.9 and 41.7 ps at FF). On
the placed database the clock check fails as it must without a clock tree (insertion and spread over
the targets, no ``ring_clk`` tree) and lists no pin without an edge in either mode.

Neither script found an unclocked register or an unconstrained endpoint in ``shift`` with the present
SDC, so the constraints stay as they are. ``make signoff`` ran again with the new clock check (run
route 22).

Not changed: ``flow/report_paths.tcl`` still gives the reason "SRAM clocks gated off in the timer" for
a read group without a path in ``shift``. The reason is not used, because every group had a path in
both modes in the path report of run route 20.
