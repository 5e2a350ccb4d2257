Own checks on bad inputs
========================

Each check that the project writes was run once on an input made to break it, and each failed
as shown. The bad inputs were scratch copies under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - check
     - bad input
     - outcome
   * - ``make four-state``
     - a copy of the RTL with the reset of the response queue's ``head_valid`` removed
       (``tests/four_state/run.py --drop-reset rtl/rsp_queue.sv:87``)
     - all four runs fail, for example ``FAIL 9.544 ns: lk_rsp_valid is x``
   * - ``make scan-shift``
     - the placed netlist with the scan inputs of two flops swapped
     - chain 4 fails (``scan_out[4] stays unknown``) and chain 7 returns ``scan_in[4]`` after 434
       cycles against 769 in the chain list
   * - ``make slvt``
     - a scratch database of ten cells, four of them SLVT
     - 40.0%, FAIL
   * - ``make gds-layers``
     - a small GDS with one shape on M8
     - ``1 shapes on M8 (80/0)``, FAIL; the same GDS without it passes
   * - ``flow/check_floorplan.py``
     - a placed database with ``l2_ram_0`` turned to R0 and a ``ring_clk`` flop moved into chain 0,
       and a build folder without the chain list
     - exit 1 with five failures; ``missing`` for the chain list
   * - ``flow/check_floorplan.py``, scan enable through the buffer tree
     - a placed database (run route 6 netlist) with the scan enable of ``acc_addr[0]`` moved to its
       D net
     - ``FAIL scan enable: 1 flops off scan_en``; the unchanged database passes 561 checks
   * - ``flow/check_gp.tcl``
     - a placed database with ``l2_ram_0`` unfixed and moved over ``l2_ram_1``
     - ``FAIL macro lookup.l2_ram_0.macro is PLACED, not fixed`` and ``FAIL macros ... overlap``
   * - ``flow/check_gp.tcl``
     - the global placement database before ``global_connect`` was added after global placement
     - ``FAIL 9454 supply pins unconnected``, which found that the placer's buffers were not on
       the supply nets; ``flow/place.tcl`` now connects them
   * - ``flow/reduce_stack.py``
     - a missing platform, a technology LEF without M8, and a truncated LEF
     - exit 1 in each case
   * - ``make model``
     - a model with a syntax error, a model that reaches an error, an empty model folder, no
       ``rumur`` on the path, and a 5 s time limit
     - the target fails in each case
   * - testbench
     - a missing vector folder, short or non-hex vector fields, and an unknown test name
     - ``BENCH FAIL`` with the line that could not be read
   * - ``model/test_model.py``
     - copies of the model without the separator raise, with the literal next-base rule, and with
       the rewritten rows written before the new siblings
     - 13, 6 and 2 tests fail
