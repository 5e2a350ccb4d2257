Hand-off views of run route 11 and their checks
===============================================

``make views`` was run on the final database of run route 11 (the signed-off layout; the build holds
its ``10_final.odb``, DEF, GDS and SPEF), with the layout files held old (``make -o``) so that nothing
of the layout was rebuilt. It wrote the views that the chip integration reference lists and ran ``make views-check``,
which ``make signoff`` now runs as its tenth step. The whole took 7 minutes with ``-j3``.

Findings on the model writer
----------------------------

The views of the route 11 record were written but not checked. Checking them against flat timing of
the final database found three faults of ``write_timing_model``, two of them new:

* It counts the constraints' output load (``set_load 8``) into every clock to output table on top of the
  table's load index: against flat timing without derates, every clock to output of the SS model was 18
  to 22 ps slow. The model constraints now leave out ``set_load`` as well as ``set_driving_cell``.
* It leaves out the derates of the constraints. With the load fixed, the raw models still differ from
  flat timing with the derates, at every arc:

  =====  ========================  ========================  ========================
  arcs   SS, worst (ps)            TT, worst (ps)            FF, worst (ps)
  =====  ========================  ========================  ========================
  setup  -43.5 (``clk``), -22.2     -33.4, -15.9              -28.7, -12.8
         (``ring_clk``)
  hold   -36.6, -9.8               -28.6, -7.1               -24.2, -6.0
  out    -44.8, -16.0              -34.6, -11.2              -28.7, -8.6
  =====  ========================  ========================  ========================

  ``out`` is the clock to output. Negative is optimistic: a smaller setup or hold requirement, or an earlier output, than flat timing
  gives. ``flow/views_lib.py calibrate`` now sets each model's setup and hold to flat timing and scales
  its clock to output tables by the ratio of flat to model delay at 8 fF.
* (known) With several corners loaded the fast model got slow delays; each corner keeps its session.

The SS model of the route 11 record (``clean_build/views``) fails the check by up to 43.5 ps on 1,316
of its 1,318 arcs.

Checks
------

::

   views-lef: PASS, size: LEF 559.872 x 114.48 um equals the DEF die area; 415 pins match the DEF;
              obstructions cover the metal on M1 to M7; nothing above M7
   views-lib: PASS at SS, 1318 arcs of 413 ports within 3 ps of flat timing, largest 0.000 ps
   views-spef: PASS, build/views/sheema_rst_SS.spef parses (42298 nets) and reads back with every
               loaded net annotated (276 drivers without a load have no parasitics)
   (the same at TT and FF)

The LEF's obstructions cover 945,712 GDS shapes on M1 down to 6,158 on M7 and the 19 SRAM footprints,
with no area left over; the obstructions end at x = 557.712 um, 2.16 um short of the east edge, where
the block has no metal. The 276 drivers without parasitics are the SRAMs' read bits that the design
does not use (21 bits of each node row and 16 of each leaf entry), whose nets reach no load.

The models match the flat timing of an independent session exactly, as they must after the
calibration; the check guards the calibration, the corner of each file and the set of ports and arcs.
The mean register clock arrivals that the check reports (``mean_clock_arrival`` with
``constraints/func.sdc``) are ``clk`` 548.3, 425.9 and 357.6 ps and ``ring_clk`` 90.0, 67.2 and
54.3 ps at SS, TT and FF.

Each check failed on bad inputs made by ``tests/views/bad_inputs.sh`` from these views (under
``build/views_bad``, not committed): 14 of 14 failed, each for its own reason::

   lef_obs_m3_short fails as expected: views-lef: FAIL M3 841.0037 um2 of metal outside the obstructions and pins, within (547.712 2.143) (557.712 112.337)
   lef_pin_moved fails as expected: views-lef: FAIL 1 pins differ: lk_req_addr[0] shapes LEF [('M5', (3984, 114288, 4008, 114480))] DEF [('M5', (3936, 114288, 3960, 114480))]
   lef_m8 fails as expected: views-lef: FAIL layers above M7: M8; unknown layers: none
   lef_size fails as expected: views-lef: FAIL LEF size 559.926 x 114.48 um differs from the die 559.872 x 114.48 um
   lef_unparsed fails as expected: views-lef: FAIL build/views_bad/unparsed.lef:13: unparsed line: ANTENNADIFFAREA 1 ;
   lef_missing fails as expected: views-lef: FAIL missing build/views_bad/none.lef
   lib_setup_off fails as expected: views-lib: FAIL 1 of 1318 arcs of build/views_bad/setup_off.lib differ from flat timing at SS by more than 3 ps, largest 5.000 ps, first lk_req_addr[0] setup clk rise
   lib_no_hold fails as expected: views-lib: FAIL arcs in build/views_bad/no_hold.lib only: 0 (none); in build/views_checks/flat_SS.tsv only: 502 (lk_req_addr[0] hold clk fall; lk_req_addr[0] hold clk rise; lk_req_addr[10] hold clk fall; lk_req_addr[10] hold clk rise)
   lib_unparsed fails as expected: views-lib: FAIL build/views_bad/unparsed.lib:26: unparsed line: nom voltage                    : 0.63;
   lib_missing fails as expected: views-lib: FAIL missing build/views_bad/none.lib
   spef_no_end fails as expected: views-spef: FAIL build/views_bad/no_end.spef:205323: *D_NET *1 is not closed by *END
   spef_unparsed fails as expected: views-spef: FAIL build/views_bad/unparsed.spef:205257: unparsed line in nets: *Q bad line
   spef_missing fails as expected: views-spef: FAIL missing build/views_bad/none.spef
   spef_net_removed fails as expected: views-spef: FAIL build/views_bad/net_removed.spef read back with 1 unannotated and 0 partially annotated drivers (see build/views_bad/net_removed_annotation.txt)
   14 of 14 bad inputs failed their check
