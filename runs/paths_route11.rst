Paths of run route 11 by group
==============================

``make paths`` (commit f3a012b) was run on the signed-off layout of run route 11, its
``10_final.odb`` with the extracted ``10_final.spef``. It runs ``flow/report_paths.tcl`` once per
scene, four OpenROAD sessions at once, each with one corner's libraries only (SS for setup, FF for
hold), the mode's SDC read with ``::clock_tree_built`` set and the clocks propagated, and the SPEF.
A fifth session merges their files into ``paths.txt`` and ``paths.rst`` in the report folder. The
database, the SPEF and the report folder are make variables (``PATHS_ODB``, ``PATHS_SPEF``,
``PATHS_REPORTS``), so the closure run's database takes the same command. The run took 56 s.

Groups
------

Each group names its start and end objects by regular expressions on the names in the database:
registers, SRAMs and clock gates as starts, their ``D``, ``ENA`` or SRAM input pins as ends, and
ports. The row registers carry the names of the engine's taps: the L1, L2 and L3 row registers are
``engine.tap_l1_row``, ``engine.tap_l2_row`` and ``engine.tap_l3_row``, the leaf entry register is
``engine.tap_leaf_entry``, and the root count is ``engine.tap_root_count``. The request register's
key is ``lookup.root.key``, the key into the leaf check ``lookup.check.key``, the result register
``lookup.queue.push_data`` and the queue head ``lk_rsp_*``. The engine's registers are
``engine.*`` without the taps, ``acc_*`` and ``fence.*``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - group
     - from, to
   * - root
     - request register and root registers (separators, pointers, valid flags, count, slot flags) to the
       L1 address and enable, the L1 clock gate, and what the compare ends in: ``stage1_l1_addr``,
       ``stage1_empty``, ``root.tap_select``
   * - l1, l2, l3
     - row register, key and slot flags of the level to the next level's macro address and enable and
       clock gates (L1), the L3 address register and bank selects (L2), the leaf pointer register and bank
       registers (L3), and the engine's child index registers
   * - l1_read, l2_read, l3_read, leaf_read
     - the level's SRAMs to its row register (added for the read budget of the plan)
   * - l3_transport, l3_mux, leaf_mux
     - the L3 address register to the L3 macros, and the bank select registers to the row register
       through the bank mux (added so that every cycle of the pipeline has a row)
   * - leaf_select
     - leaf pointer register and slot flags to the leaf macros' address and enable, their clock gates
       and ``stage9_bank``
   * - leaf_check
     - leaf entry register, key, offset, tag and flags to the result register
   * - engine_root, engine_l1, engine_l2, engine_l3, engine_leaf
     - engine registers to the root registers and separator clock gates, and to every input of each
       level's SRAMs and their clock gates
   * - queue
     - queue entries, pointers and head to the ``lk_rsp_*`` ports
   * - PORT_in, PORT_out
     - each port group from its inputs to any end, and from any start to its outputs
   * - resets_in
     - ``rst_n`` and ``ring_rst_n`` to any end
   * - ring_to_core, core_to_ring
     - ring node registers (``ring.node.*``, ``ring_out_data``, ``ring.core.core_request``, ``core_write``,
       ``core_index``, ``core_wdata``, all on ``ring_clk``) to the request synchronizer and the held fields
       in ``ring.core``, and ``ring.core.core_ack``, ``core_error``, ``core_rdata`` to the acknowledge
       synchronizer and ``ring_out_data``. Each is also compared with all paths between the two clocks,
       and no worse path lies outside them.
   * - scan_shift
     - any start to the ``SI`` pins of all registers and to ``scan_out``

A term that matches nothing fails the session, and so does a group with no timed path in a scene
unless the group gives the reason (a false path, or the SRAM clocks as below).

Agreement with the flow
-----------------------

The whole-design worst slacks agree with run route 11: setup +4.7 ps at SS and hold +5.0 ps at FF
in ``func``. In ``shift`` the setup, +1,391.7 ps, matches the repair stage's figure
(``eco_timing.txt``); the hold at FF reads +5.5 ps against +5.2 ps there. The repair stage loads
all four scenes in one session, where ``at_mean_arrival`` chooses the port reference register over
both corners, and its worst hold path, ``upd_req_data[10]`` into ``engine.cmd_base[10]``, reads
+5.6 ps with the reference chosen at FF alone (row upd_req_in).

::

   report_paths: PASS func at slow, worst setup +4.7 ps in the design, 37 groups
   report_paths: PASS func at fast, worst hold +5.0 ps in the design, 37 groups
   report_paths: PASS shift at slow, worst setup +1391.7 ps in the design, 37 groups
   report_paths: PASS shift at fast, worst hold +5.5 ps in the design, 37 groups
   report_paths: PASS table of 37 groups in build/pnr/reports/paths.txt

Two bad inputs fail it. A SPEF that is not there (``make paths PATHS_SPEF=build/pnr/10_final_missing.spef``)
stops all four sessions before anything is read, and make exits 2::

   report_paths: FAIL build/pnr/10_final_missing.spef not found
   make: *** [flow/paths.mk:14: paths] Error 1

A copy of the script with the leaf check's key pattern misspelt (``^lookup\.checker\.``) exits 1
without writing a table::

   report_paths: group leaf_check: -from {cells {^lookup\.checker\.}} matches nothing
   report_paths: FAIL 1 group terms match nothing in build/pnr/10_final.odb (func, slow)

Table
-----

Slack in ps. The lead, in brackets, is that of the capture clock over the launch clock as the check
sees it: the launch clock latency less the capture clock latency with its pessimism removal. For a
port the launch latency is that of the SDC's reference register. A crossing and the ``rst_n``
bound ignore clock latency and have none. A dash is a check with no timed path, for the reason
given.

.. list-table::
   :header-rows: 1

   * - group
     - setup SS func (ps)
     - hold FF func (ps)
     - setup SS shift (ps)
     - hold FF shift (ps)
     - worst paths, start to end
   * - design
     - +4.7
     - +5.0
     - +1391.7
     - +5.5
     - setup func: ``engine.pass[13]$_SDFFCE_PN0P_`` to ``engine.held_sep[8]$_DFFE_PP_/D`` (lead 30.8), in no group; hold func: ``acc_key[3]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[2].separator[3]$_DFFE_PP_/SI`` (lead -42.8), in scan_shift; setup shift: ``rst_n`` to ``lk_rsp_valid`` (lead 0.0), in lk_rsp_out, resets_in; hold shift: ``lookup.stage4_key[13]$_DFF_P_`` to ``lookup.stage4_key[18]$_DFF_P_/SI`` (lead -34.7), in scan_shift
   * - root
     - +6.6
     - +25.4
     - +9106.0
     - +59.3
     - setup func: ``lookup.root.key_gates[10].separator[1]$_DFFE_PP_`` to ``lookup.l1_ram.macro/addr_in[0]`` (lead 44.9); hold func: ``lookup.root.pointers[1][92]$_DFFE_PP_`` to ``lookup.l1_ram.macro/addr_in[2]`` (lead -25.1); setup shift: ``lookup.root.key[28]$_DFF_P_`` to ``lookup.stage1_l1_addr[4]$_DFF_P_/D`` (lead 34.5); hold shift: ``engine.tap_root_count[2]$_SDFFE_PP0P_`` to ``lookup.stage1_empty$_DFF_P_/D`` (lead -11.1)
   * - l1_read
     - +596.5
     - +170.2
     - -
     - -
     - setup func: ``lookup.l1_ram.macro`` to ``engine.tap_l1_row[196]$_DFF_P_/D`` (lead 20.9); hold func: ``lookup.l1_ram.macro`` to ``engine.tap_l1_row[93]$_DFF_P_/D`` (lead -14.1); setup shift: none, SRAM clocks gated off in the timer; hold shift: none, SRAM clocks gated off in the timer
   * - l1
     - +19.5
     - +88.3
     - +9141.9
     - +88.3
     - setup func: ``engine.tap_l1_row[59]$_DFF_P_`` to ``lookup.l2_ram_0.macro/addr_in[3]`` (lead 88.3); hold func: ``engine.tap_l1_row[92]$_DFF_P_`` to ``engine.idx_l1[1]$_DFFE_PP_/D`` (lead -27.2); setup shift: ``engine.tap_l1_row[59]$_DFF_P_`` to ``lookup.stage3_l2_addr[0]$_DFF_P_/D`` (lead 26.2); hold shift: ``engine.tap_l1_row[92]$_DFF_P_`` to ``engine.idx_l1[1]$_DFFE_PP_/D`` (lead -27.2)
   * - l2_read
     - +648.0
     - +116.6
     - -
     - -
     - setup func: ``lookup.l2_ram_1.macro`` to ``engine.tap_l2_row[162]$_DFF_P_/D`` (lead -46.9); hold func: ``lookup.l2_ram_1.macro`` to ``engine.tap_l2_row[225]$_DFF_P_/D`` (lead -69.1); setup shift: none, SRAM clocks gated off in the timer; hold shift: none, SRAM clocks gated off in the timer
   * - l2
     - +24.5
     - +26.2
     - +9115.5
     - +26.2
     - setup func: ``lookup.stage4_key[26]$_DFF_P_`` to ``lookup.stage5_bank_a$_SDFF_PP0_/D`` (lead 47.5); hold func: ``lookup.stage4_empty$_DFF_P_`` to ``lookup.stage5_bank_a$_SDFF_PP0_/D`` (lead -5.1); setup shift: ``lookup.stage4_key[26]$_DFF_P_`` to ``lookup.stage5_bank_a$_SDFF_PP0_/D`` (lead 47.5); hold shift: ``lookup.stage4_empty$_DFF_P_`` to ``lookup.stage5_bank_a$_SDFF_PP0_/D`` (lead -5.1)
   * - l3_transport
     - +452.0
     - +27.6
     - +9592.3
     - +27.6
     - setup func: ``lookup.stage5_l3_addr[1]$_DFF_P_`` to ``lookup.l3_ram_b1.macro/addr_in[1]`` (lead 68.5); hold func: ``lookup.stage5_l3_addr[8]$_DFF_P_`` to ``lookup.stage6_l3_addr[8]$_DFF_P_/D`` (lead -0.3); setup shift: ``lookup.stage5_bank_a$_SDFF_PP0_`` to ``lookup.l3_ram_a0.gate.gate/ENA`` (lead 131.5); hold shift: ``lookup.stage5_l3_addr[8]$_DFF_P_`` to ``lookup.stage6_l3_addr[8]$_DFF_P_/D`` (lead -0.3)
   * - l3_read
     - +586.6
     - +130.9
     - -
     - -
     - setup func: ``lookup.l3_ram_a1.macro`` to ``engine.tap_l3_row[143]$_DFF_P_/D`` (lead -30.0); hold func: ``lookup.l3_ram_b0.macro`` to ``engine.tap_l3_row[2]$_DFF_P_/D`` (lead -63.5); setup shift: none, SRAM clocks gated off in the timer; hold shift: none, SRAM clocks gated off in the timer
   * - l3_mux
     - +390.0
     - +58.7
     - +9481.0
     - +58.7
     - setup func: ``lookup.stage6_bank_b$_SDFF_PP0_`` to ``engine.tap_l3_row[34]$_DFF_P_/D`` (lead 8.4); hold func: ``lookup.stage6_bank_b$_SDFF_PP0_`` to ``engine.tap_l3_row[108]$_DFF_P_/D`` (lead -23.9); setup shift: ``lookup.stage6_bank_b$_SDFF_PP0_`` to ``engine.tap_l3_row[34]$_DFF_P_/D`` (lead 8.4); hold shift: ``lookup.stage6_bank_b$_SDFF_PP0_`` to ``engine.tap_l3_row[108]$_DFF_P_/D`` (lead -23.9)
   * - l3
     - +20.6
     - +53.6
     - +9111.6
     - +53.6
     - setup func: ``engine.tap_l3_row[30]$_DFF_P_`` to ``lookup.stage8_leaf_bank[6]$_DFF_P_/D`` (lead 65.7); hold func: ``lookup.stage7_probe$_SDFF_PP0_`` to ``lookup.leaf_addr[3]$_DFF_P_/D`` (lead -5.3); setup shift: ``engine.tap_l3_row[30]$_DFF_P_`` to ``lookup.stage8_leaf_bank[6]$_DFF_P_/D`` (lead 65.7); hold shift: ``lookup.stage7_probe$_SDFF_PP0_`` to ``lookup.leaf_addr[3]$_DFF_P_/D`` (lead -5.3)
   * - leaf_select
     - +199.4
     - +14.9
     - +9405.9
     - +46.4
     - setup func: ``lookup.leaf_addr[6]$_DFF_P_`` to ``lookup.leaf_ram_11.macro/addr_in[6]`` (lead 100.0); hold func: ``lookup.stage8_leaf_bank[1]$_DFF_P_`` to ``lookup.leaf_ram_1.macro/ce_in`` (lead -4.5); setup shift: ``lookup.stage8_lookup$_SDFF_PP0_`` to ``lookup.leaf_ram_9.gate.gate/ENA`` (lead 148.0); hold shift: ``lookup.stage8_leaf_bank[3]$_DFF_P_`` to ``lookup.stage9_bank[3]$_SDFF_PP0_/D`` (lead -8.6)
   * - leaf_read
     - +218.4
     - +162.4
     - -
     - -
     - setup func: ``lookup.leaf_ram_0.macro`` to ``engine.tap_leaf_entry[36]$_DFF_P_/D`` (lead 6.6); hold func: ``lookup.leaf_ram_3.macro`` to ``engine.tap_leaf_entry[3]$_DFF_P_/D`` (lead -57.0); setup shift: none, SRAM clocks gated off in the timer; hold shift: none, SRAM clocks gated off in the timer
   * - leaf_mux
     - +190.0
     - +68.0
     - +9281.0
     - +68.0
     - setup func: ``lookup.stage9_bank[1]$_SDFF_PP0_`` to ``engine.tap_leaf_entry[32]$_DFF_P_/D`` (lead 23.7); hold func: ``lookup.stage9_bank[4]$_SDFF_PP0_`` to ``engine.tap_leaf_entry[92]$_DFF_P_/D`` (lead -0.8); setup shift: ``lookup.stage9_bank[1]$_SDFF_PP0_`` to ``engine.tap_leaf_entry[32]$_DFF_P_/D`` (lead 23.7); hold shift: ``lookup.stage9_bank[4]$_SDFF_PP0_`` to ``engine.tap_leaf_entry[92]$_DFF_P_/D`` (lead -0.8)
   * - leaf_check
     - +49.0
     - +13.4
     - +9140.0
     - +13.4
     - setup func: ``lookup.check.key[4]$_DFF_P_`` to ``lookup.queue.push_data[50]$_DFF_P_/D`` (lead 24.7); hold func: ``lookup.stage10_tag[11]$_DFF_P_`` to ``lookup.queue.push_data[76]$_DFF_P_/D`` (lead -10.6); setup shift: ``lookup.check.key[4]$_DFF_P_`` to ``lookup.queue.push_data[50]$_DFF_P_/D`` (lead 24.7); hold shift: ``lookup.stage10_tag[11]$_DFF_P_`` to ``lookup.queue.push_data[76]$_DFF_P_/D`` (lead -10.6)
   * - engine_root
     - +7.1
     - +19.5
     - +9098.1
     - +62.7
     - setup func: ``acc_root_pos[4]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[8].gate.gate/ENA`` (lead 129.3); hold func: ``acc_key[3]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[1].separator[3]$_DFFE_PP_/D`` (lead -47.6); setup shift: ``acc_root_pos[4]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[8].gate.gate/ENA`` (lead 129.3); hold shift: ``acc_root_ptr[4]$_SDFFCE_PN0P_`` to ``lookup.root.pointers[1][94]$_DFFE_PP_/D`` (lead -12.5)
   * - engine_l1
     - +299.2
     - +7.3
     - +9410.7
     - +163.6
     - setup func: ``acc_level[1]$_DFFE_PP_`` to ``lookup.l1_ram.macro/addr_in[3]`` (lead 49.6); hold func: ``acc_wdata[123]$_DFFE_PP_`` to ``lookup.l1_ram.macro/wd_in[123]`` (lead -23.1); setup shift: ``acc_level[1]$_DFFE_PP_`` to ``lookup.l1_ram.gate.gate/ENA`` (lead 103.5); hold shift: ``acc_level[2]$_DFFE_PP_`` to ``lookup.l1_ram.gate.gate/ENA`` (lead 11.7)
   * - engine_l2
     - +146.9
     - +44.7
     - +9245.5
     - +242.2
     - setup func: ``acc_level[0]$_DFFE_PP_`` to ``lookup.l2_ram_0.macro/addr_in[6]`` (lead 95.8); hold func: ``acc_wdata[4]$_DFFE_PP_`` to ``lookup.l2_ram_0.macro/wd_in[4]`` (lead 39.9); setup shift: ``acc_level[0]$_DFFE_PP_`` to ``lookup.l2_ram_0.gate.gate/ENA`` (lead 149.3); hold shift: ``fence.stage[1]$_SDFFE_PP0P_`` to ``lookup.l2_ram_1.gate.gate/ENA`` (lead 70.5)
   * - engine_l3
     - +184.2
     - +33.4
     - +9280.3
     - +151.6
     - setup func: ``acc_level[2]$_DFFE_PP_`` to ``lookup.l3_ram_b1.macro/addr_in[4]`` (lead 64.5); hold func: ``acc_wdata[9]$_DFFE_PP_`` to ``lookup.l3_ram_a0.macro/wd_in[9]`` (lead 38.9); setup shift: ``acc_level[2]$_DFFE_PP_`` to ``lookup.l3_ram_a0.gate.gate/ENA`` (lead 131.1); hold shift: ``acc_addr[8]$_DFFE_PP_`` to ``lookup.l3_ram_a1.gate.gate/ENA`` (lead 57.8)
   * - engine_leaf
     - +46.7
     - +60.8
     - +9203.4
     - +207.5
     - setup func: ``acc_wdata[108]$_SDFFCE_PN0P_`` to ``lookup.leaf_ram_11.macro/wd_in[108]`` (lead 117.5); hold func: ``acc_wdata[6]$_DFFE_PP_`` to ``lookup.leaf_ram_2.macro/wd_in[6]`` (lead 9.0); setup shift: ``acc_kind[0]$_SDFFCE_PN0P_`` to ``lookup.leaf_ram_9.gate.gate/ENA`` (lead 146.9); hold shift: ``fence.stage[0]$_SDFFE_PP0P_`` to ``lookup.leaf_ram_2.gate.gate/ENA`` (lead 39.8)
   * - queue
     - +172.6
     - +41.2
     - +5612.9
     - +44.8
     - setup func: ``lookup.head_valid$_SDFFE_PP0P_`` to ``lk_rsp_valid`` (lead -16.3); hold func: ``lk_rsp_node[4]$_DFFE_PP_`` to ``lk_rsp_node[4]`` (lead -7.9); setup shift: ``lookup.head_valid$_SDFFE_PP0P_`` to ``lk_rsp_valid`` (lead -2.0); hold shift: ``lk_rsp_node[4]$_DFFE_PP_`` to ``lk_rsp_node[4]`` (lead -4.3)
   * - lk_req_in
     - +31.1
     - +10.6
     - +5500.0
     - +7.0
     - setup func: ``lk_req_valid`` to ``lookup.ready_q$_SDFF_PP0_/D`` (lead 82.7); hold func: ``lk_req_addr[47]`` to ``lookup.root.key[31]$_DFF_P_/D`` (lead -47.0); setup shift: ``lk_req_valid`` to ``lookup.ready_q$_SDFF_PP0_/D`` (lead 68.4); hold shift: ``lk_req_addr[47]`` to ``lookup.root.key[31]$_DFF_P_/D`` (lead -50.6)
   * - lk_req_out
     - +156.2
     - +159.7
     - +1398.7
     - +174.4
     - setup func: ``lookup.ready_q$_SDFF_PP0_`` to ``lk_req_ready`` (lead -10.8); hold func: ``core_reset_sync.release_sync.q$_DFF_P_`` to ``lk_req_ready`` (lead -2.9); setup shift: ``rst_n`` to ``lk_req_ready`` (lead 0.0); hold shift: ``lookup.ready_q$_SDFF_PP0_`` to ``lk_req_ready`` (lead -2.3)
   * - lk_rsp_in
     - +34.0
     - +19.3
     - +5502.9
     - +15.7
     - setup func: ``lk_rsp_ready`` to ``lk_rsp_node[1]$_DFFE_PP_/D`` (lead 81.1); hold func: ``lk_rsp_ready`` to ``lookup.lookup_faulted$_SDFF_PP0_/D`` (lead -42.6); setup shift: ``lk_rsp_ready`` to ``lk_rsp_node[1]$_DFFE_PP_/D`` (lead 66.8); hold shift: ``lk_rsp_ready`` to ``lookup.lookup_faulted$_SDFF_PP0_/D`` (lead -46.2)
   * - lk_rsp_out
     - +172.6
     - +41.2
     - +1391.7
     - +44.8
     - setup func: ``lookup.head_valid$_SDFFE_PP0P_`` to ``lk_rsp_valid`` (lead -16.3); hold func: ``lk_rsp_node[4]$_DFFE_PP_`` to ``lk_rsp_node[4]`` (lead -7.9); setup shift: ``rst_n`` to ``lk_rsp_valid`` (lead 0.0); hold shift: ``lk_rsp_node[4]$_DFFE_PP_`` to ``lk_rsp_node[4]`` (lead -4.3)
   * - upd_req_in
     - +13.7
     - +9.2
     - +5573.5
     - +5.6
     - setup func: ``upd_req_valid`` to ``engine.cmd_base[25]$_DFFE_PP_/D`` (lead 69.0); hold func: ``upd_req_data[10]`` to ``engine.cmd_base[10]$_DFFE_PP_/D`` (lead -49.8); setup shift: ``upd_req_valid`` to ``engine.cmd_base[25]$_DFFE_PP_/D`` (lead 54.7); hold shift: ``upd_req_data[10]`` to ``engine.cmd_base[10]$_DFFE_PP_/D`` (lead -53.4)
   * - upd_req_out
     - +144.8
     - +82.6
     - +1443.1
     - +86.2
     - setup func: ``core_reset_sync.release_sync.q$_DFF_P_`` to ``upd_req_ready`` (lead -6.6); hold func: ``engine.req_ready$_SDFF_PP0_`` to ``upd_req_ready`` (lead 1.5); setup shift: ``rst_n`` to ``upd_req_ready`` (lead 0.0); hold shift: ``engine.req_ready$_SDFF_PP0_`` to ``upd_req_ready`` (lead 5.1)
   * - upd_rsp_in
     - +127.9
     - +12.6
     - +5687.7
     - +9.0
     - setup func: ``upd_rsp_ready`` to ``engine.rsp_valid$_SDFFE_PP0P_/D`` (lead 73.8); hold func: ``upd_rsp_ready`` to ``engine.req_ready$_SDFF_PP0_/D`` (lead -49.6); setup shift: ``upd_rsp_ready`` to ``engine.rsp_valid$_SDFFE_PP0P_/D`` (lead 59.5); hold shift: ``upd_rsp_ready`` to ``engine.req_ready$_SDFF_PP0_/D`` (lead -53.2)
   * - upd_rsp_out
     - +147.6
     - +51.6
     - +1445.9
     - +55.2
     - setup func: ``core_reset_sync.release_sync.q$_DFF_P_`` to ``upd_rsp_valid`` (lead -6.6); hold func: ``upd_rsp_tag[9]$_SDFFE_PP0P_`` to ``upd_rsp_tag[9]`` (lead 0.9); setup shift: ``rst_n`` to ``upd_rsp_valid`` (lead 0.0); hold shift: ``upd_rsp_tag[9]$_SDFFE_PP0P_`` to ``upd_rsp_tag[9]`` (lead 4.5)
   * - ring_in_in
     - +2355.2
     - +12.5
     - +5605.2
     - +12.5
     - setup func: ``ring_in_valid`` to ``ring.node.in_ready_q$_SDFF_PP0_/D`` (lead 14.6); hold func: ``ring_in_data[15]`` to ``ring.node.buffer_data[15]$_DFFE_PP_/D`` (lead -10.4); setup shift: ``ring_in_valid`` to ``ring.node.in_ready_q$_SDFF_PP0_/D`` (lead 14.6); hold shift: ``ring_in_data[15]`` to ``ring.node.buffer_data[15]$_DFFE_PP_/D`` (lead -10.4)
   * - ring_in_out
     - +2484.1
     - +65.8
     - +1718.3
     - +65.8
     - setup func: ``ring_reset_sync.release_sync.q$_DFF_P_`` to ``ring_in_ready`` (lead 0.8); hold func: ``ring.node.in_ready_q$_SDFF_PP0_`` to ``ring_in_ready`` (lead 0.5); setup shift: ``ring_rst_n`` to ``ring_in_ready`` (lead 0.0); hold shift: ``ring.node.in_ready_q$_SDFF_PP0_`` to ``ring_in_ready`` (lead 0.5)
   * - ring_out_in
     - +2277.0
     - +17.0
     - +5527.0
     - +17.0
     - setup func: ``ring_out_ready`` to ``ring.node.scratch[23]$_SDFFE_PP0P_/D`` (lead 16.1); hold func: ``ring_out_ready`` to ``ring.node.out_valid_q$_SDFFE_PP0P_/D`` (lead -7.2); setup shift: ``ring_out_ready`` to ``ring.node.scratch[23]$_SDFFE_PP0P_/D`` (lead 16.1); hold shift: ``ring_out_ready`` to ``ring.node.out_valid_q$_SDFFE_PP0P_/D`` (lead -7.2)
   * - ring_out_out
     - +2512.3
     - +46.8
     - +1742.6
     - +46.8
     - setup func: ``ring_reset_sync.release_sync.q$_DFF_P_`` to ``ring_out_valid`` (lead 0.8); hold func: ``ring_out_data[6]$_DFFE_PP_`` to ``ring_out_data[6]`` (lead -1.1); setup shift: ``ring_rst_n`` to ``ring_out_valid`` (lead 0.0); hold shift: ``ring_out_data[6]$_DFFE_PP_`` to ``ring_out_data[6]`` (lead -1.1)
   * - scan_in
     - +236.6
     - +15.2
     - +5705.5
     - +13.2
     - setup func: ``scan_in[6]`` to ``lookup.stage9_key[7]$_DFF_P_/SI`` (lead 82.9); hold func: ``scan_in[8]`` to ``ring.node.buffer_data[3]$_DFFE_PP_/SI`` (lead -9.4); setup shift: ``scan_in[6]`` to ``lookup.stage9_key[7]$_DFF_P_/SI`` (lead 68.6); hold shift: ``scan_in[1]`` to ``engine.tap_l1_row[134]$_DFF_P_/SI`` (lead -46.6)
   * - scan_out
     - +154.1
     - +53.5
     - +5594.4
     - +53.5
     - setup func: ``lookup.stage0_tag[5]$_DFF_P_`` to ``scan_out[0]`` (lead -14.9); hold func: ``ring_out_data[45]$_DFFE_PP_`` to ``scan_out[8]`` (lead -0.2); setup shift: ``lookup.stage0_tag[5]$_DFF_P_`` to ``scan_out[0]`` (lead -0.6); hold shift: ``ring_out_data[45]$_DFFE_PP_`` to ``scan_out[8]`` (lead -0.2)
   * - resets_in
     - +467.6
     - -
     - +1391.7
     - +6.9
     - setup func: ``rst_n`` to ``core_reset_sync.release_sync.stage1$_DFF_P_/D``; hold func: none, false path in func.sdc; setup shift: ``rst_n`` to ``lk_rsp_valid`` (lead 0.0); hold shift: ``ring_rst_n`` to ``ring_reset_sync.release_sync.stage1$_DFF_P_/D`` (lead -9.3)
   * - ring_to_core
     - +682.5
     - -
     - +9773.5
     - -
     - setup func: ``ring.core.core_index[1]$_DFFE_PP_`` to ``ring.core.held_index[1]$_DFFE_PP_/D``; hold func: none, false path between the clocks; setup shift: ``ring.core.core_index[1]$_DFFE_PP_`` to ``ring.core.held_index[1]$_DFFE_PP_/D``; hold shift: none, false path between the clocks
   * - core_to_ring
     - +661.4
     - -
     - +9752.4
     - -
     - setup func: ``ring.core.core_error$_DFFE_PP_`` to ``ring_out_data[45]$_DFFE_PP_/D``; hold func: none, false path between the clocks; setup shift: ``ring.core.core_error$_DFFE_PP_`` to ``ring_out_data[45]$_DFFE_PP_/D``; hold shift: none, false path between the clocks
   * - scan_shift
     - +154.1
     - +5.0
     - +5594.4
     - +5.5
     - setup func: ``lookup.stage0_tag[5]$_DFF_P_`` to ``scan_out[0]`` (lead -14.9); hold func: ``acc_key[3]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[2].separator[3]$_DFFE_PP_/SI`` (lead -42.8); setup shift: ``lookup.stage0_tag[5]$_DFF_P_`` to ``scan_out[0]`` (lead -0.6); hold shift: ``lookup.stage4_key[13]$_DFF_P_`` to ``lookup.stage4_key[18]$_DFF_P_/SI`` (lead -34.7)

In ``shift`` the timer passes no clock through a clock gate whose test enable is held at 1, so every
SRAM and every gated register (the 992 root separators and the 1,155 queue entries) is unclocked
there. The SRAM read rows have no path, the rows into the SRAMs keep only their clock gate enables
and pipeline registers, and 2,254 of the 6,300 scan shift ends (``SI`` pins and ``scan_out``) have
no check in that mode. Those chain links are timed in ``func`` only, where the SI checks stand as
well; the whole design's worst hold at FF, +5.0 ps, is one of them (``acc_key[3]`` into a root
separator's ``SI``).

Against the plan's cycle budgets
--------------------------------

The Cycle budgets section of the Sheema-RST specification before this run, against the measured setup at SS in
``func``.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - groups
     - plan
     - run route 11
   * - root
     - 787 ps into the L1 address with the macro clock 40 ps ahead; the root compare is the longest path
       of the block, so the L1 clock leads by 20 ps
     - +6.6 ps, from a root separator; the L1 clock leads by 44.9 ps on that path, 16.1 ps from the
       request register (+9.6 ps); second in the block after an engine path at +4.7 ps
   * - l1, l2, l3
     - 787 ps (row register to macro) or 882 ps (to a flop)
     - +19.5 ps into the L2 address with the L2 clock 88.3 ps ahead; +24.5 ps into the L3 bank select
       (lead 47.5 ps); +20.6 ps into the leaf bank register (lead 65.7 ps)
   * - l3_transport
     - 787 ps to the L3 macros
     - +452.0 ps, lead 68.5 ps
   * - reads
     - 682 ps, 909 + 40 - 27 - 240, tightest for the leaf group
     - tightest for the leaf group, +218.4 ps; L1 +596.5, L2 +648.0, L3 +586.6. The macro clock leads
       its row register by 46.9 ps (L2) and 30.0 ps (L3) but lags it by 20.9 ps (L1) and 6.6 ps (leaf)
   * - leaf_select
     - 787 ps
     - +199.4 ps, lead 100.0 ps
   * - leaf_check
     - 882 ps
     - +49.0 ps
   * - engine rows
     - not in the plan
     - +7.1 ps into the enables of the root separator clock gates (lead 129.3 ps); +46.7 ps into the
       leaf write data
   * - lk_req_in, lk_rsp_in, queue and lk\_ outputs
     - 518 ps, taken by the root compares with the key fanned out to 31 comparators
     - +31.1 ps from ``lk_req_valid`` to ``lk_req_ready``'s register and +34.0 ps from ``lk_rsp_ready`` to
       the queue head. The root compares run from the request register a cycle later. The input delay
       counts from the reference register's late clock (591.1 ps) and the capture takes its early one
       (508.4 ps) with no pessimism removal, which costs 83 ps. Outputs +156.2 ps and over
   * - upd\_ ports
     - 427 ps
     - +13.7 ps from ``upd_req_valid`` into ``engine.cmd_base``, the tightest port path; outputs
       +144.8 ps and over
   * - ring\_ ports
     - 2,723 ps
     - +2,277.0 ps in, +2,484.1 ps out
   * - crossings
     - one core period each way
     - +661.4 ps and +682.5 ps against 909 ps
   * - scan_shift, scan ports
     - not in the plan
     - setup +154.1 ps in ``func`` and +5,594.4 ps in ``shift``; hold at FF +5.0 ps in ``func`` (the
       design's worst) and +5.5 ps in ``shift``

The L1 figures from the request register (+9.6 ps, lead 16.1 ps) come from one further query on the
same database, ``report_checks`` from ``lookup.root.key[*]`` to the L1 macro's inputs, since the
root row gives only the worst of all root registers.

The macros' setup and hold checks are 50 ps: the 10% derate of the SDC applies to cell delays, so
the plan's 55 ps setup is 5 ps too high. The macro clock to output is 239.8 ps at SS, as planned.
The plan's "Cycle budgets" is brought up to these figures in the same commit as this record.
