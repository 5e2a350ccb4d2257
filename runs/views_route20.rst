Hand-off views of run route 20 and their checks
===============================================

Run route 20 is the signed-off layout (flow of commit dfcbea9, checkout at 14534a1). ``make views`` and
``make views-check`` ran as the last step of its ``make signoff``, after the sign-off command had given
SIGNOFF PASS and the other nine steps had passed, on the final database of the same build. Nothing of
the layout was rebuilt. The views were written from 16:19 to 16:29 and the checks ended at 16:32,
about 13 minutes in all, and ``make signoff`` closed with ``10 passed, 0 failed``.

Models against flat timing
--------------------------

Each raw model from ``write_timing_model`` was calibrated to the flat port timing of its corner
(``flow/views_lib.py calibrate``, 1,318 arcs at each corner). The check then measures flat timing
again in a session of its own and compares every arc. The raw columns come from the same check run
afterwards on the raw models in ``build/views_work`` against the check's flat timing. They show what
the calibration corrects (negative is optimistic: a smaller setup or hold, or an earlier output, than
flat timing with the derates gives).

================  =========  =====  ===========  ===========  ===========  ==================
arc               clock      arcs   SS raw (ps)  TT raw (ps)  FF raw (ps)  views, each corner
================  =========  =====  ===========  ===========  ===========  ==================
setup             clk        402    -38.4        -29.1        -24.3        0.000
setup             ring_clk   104    -20.8        -15.2        -12.6        0.000
hold              clk        400    -33.5        -24.7        -20.9        0.000
hold              ring_clk   102    -8.6         -6.3         -5.2         0.000
clock to output   clk        208    -42.0        -31.5        -25.5        0.000
clock to output   ring_clk   102    -15.7        -11.0        -8.5         0.000
================  =========  =====  ===========  ===========  ===========  ==================

Every figure is the largest difference of its group. The raw models fail the check at every corner on
all 1,318 arcs. The calibrated models match flat timing exactly, as they must, so the check guards the
calibration, the corner of each file and the set of ports and arcs.

The mean register clock arrivals that the check reports (``mean_clock_arrival`` with
``constraints/func.sdc``, first lines of ``lib_SS.txt``, ``lib_TT.txt`` and ``lib_FF.txt``):

========  =========  =========  =========
clock     SS (ps)    TT (ps)    FF (ps)
========  =========  =========  =========
clk       446.9      339.4      278.1
ring_clk  86.3       64.6       52.4
========  =========  =========  =========

At SS, ``lk_req_addr[0]`` has setup -256.3 ps falling and -268.0 ps rising, hold +350.2 ps falling
and +352.4 ps rising, all into ``lookup.stage0_offset[0]``. That register's clock pin sees the edge 479.7 ps
(late) and 421.3 ps (early) after the ``clk`` pin, read by ``report_checks`` in a separate session on
the final database at SS with ``constraints/func.sdc``.

Checks
------

::

   views-lef: PASS, size: LEF 559.872 x 114.48 um equals the DEF die area; 415 pins match the DEF;
              obstructions cover the metal on M1 to M7; nothing above M7 (report build/views_checks/lef.txt)
   views-lib: PASS at SS, 1318 arcs of 413 ports within 3 ps of flat timing, largest 0.000 ps (report build/views_checks/lib_SS.txt)
   views-spef: PASS, build/views/sheema_rst_SS.spef parses (42660 nets) and reads back with every loaded net annotated (276 drivers without a load have no parasitics)
   views-lib: PASS at TT, 1318 arcs of 413 ports within 3 ps of flat timing, largest 0.000 ps (report build/views_checks/lib_TT.txt)
   views-spef: PASS, build/views/sheema_rst_TT.spef parses (42660 nets) and reads back with every loaded net annotated (276 drivers without a load have no parasitics)
   views-lib: PASS at FF, 1318 arcs of 413 ports within 3 ps of flat timing, largest 0.000 ps (report build/views_checks/lib_FF.txt)
   views-spef: PASS, build/views/sheema_rst_FF.spef parses (42660 nets) and reads back with every loaded net annotated (276 drivers without a load have no parasitics)
   signoff: views-check passed

The LEF's 415 pins match the DEF with 678 shapes. Its obstructions and pins cover 948,473 GDS shapes on
M1 down to 9,774 on M7 and the 19 SRAM footprints, with no area left over, and end at x = 557.712 um.
The supplies are 133 VDD and 132 VSS straps on M7 (the pin table of the chip integration reference
was generated again from this LEF). The 276 drivers without parasitics are the SRAMs' unused read bits,
as in run route 11.

Each check failed on the bad inputs that ``tests/views/bad_inputs.sh`` made from these views. The
script ran on a separate build folder whose ``views``, ``views_checks`` and ``pnr`` link to the run's
build and which holds its own ``views_bad``, so nothing was written into the run's build (paths
and one list shortened below)::

   lef_obs_m3_short fails as expected: views-lef: FAIL M3 841.0037 um2 of metal outside the obstructions and pins, within (547.712 2.143) (557.712 112.337)
   lef_pin_moved fails as expected: views-lef: FAIL 1 pins differ: lk_req_addr[0] shapes LEF [('M5', (3984, 114288, 4008, 114480))] DEF [('M5', (3936, 114288, 3960, 114480))]
   lef_m8 fails as expected: views-lef: FAIL layers above M7: M8; unknown layers: none
   lef_size fails as expected: views-lef: FAIL LEF size 559.926 x 114.48 um differs from the die 559.872 x 114.48 um
   lef_unparsed fails as expected: views-lef: FAIL views_bad/unparsed.lef:13: unparsed line: ANTENNADIFFAREA 1 ;
   lef_missing fails as expected: views-lef: FAIL missing views_bad/none.lef
   lib_setup_off fails as expected: views-lib: FAIL 1 of 1318 arcs of views_bad/setup_off.lib differ from flat timing at SS by more than 3 ps, largest 5.000 ps, first lk_req_addr[0] setup clk rise
   lib_no_hold fails as expected: views-lib: FAIL arcs in views_bad/no_hold.lib only: 0 (none); in views_checks/flat_SS.tsv only: 502 (lk_req_addr[0] hold clk fall; ...)
   lib_unparsed fails as expected: views-lib: FAIL views_bad/unparsed.lib:26: unparsed line: nom voltage                    : 0.63;
   lib_missing fails as expected: views-lib: FAIL missing views_bad/none.lib
   spef_no_end fails as expected: views-spef: FAIL views_bad/no_end.spef:206363: *D_NET *1 is not closed by *END
   spef_unparsed fails as expected: views-spef: FAIL views_bad/unparsed.spef:206163: unparsed line in nets: *Q bad line
   spef_missing fails as expected: views-spef: FAIL missing views_bad/none.spef
   spef_net_removed fails as expected: views-spef: FAIL views_bad/net_removed.spef read back with 1 unannotated and 0 partially annotated drivers
   bad-inputs: 14 of 14 bad inputs failed their check

Not checked
-----------

* The netlist ``sheema_rst.v``, the GDS and the two SDC files are written or copied but have no check
  of their own in ``views-check``. The GDS serves only as the metal that the LEF must cover.
* The output transition tables and the clock tree paths of the models are as the model writer gave
  them, without derates, and are not compared with flat timing.
* The models were not used in a chip-level timing run, nor with a non-ideal input slew.
* The mode ``shift`` has no model, and the kit's single RC corner makes the three SPEF files the same
  extraction.
