Paths of run route 20 by group
==============================

``make paths`` was run on the signed-off layout of run route 20, the ``10_final.odb`` and
``10_final.spef`` of the flow at commit 14534a1 with the third round of the repair stage, read where
that run left them::

   make paths PATHS_ODB=.../r19c_build/pnr/10_final.odb \
     PATHS_SPEF=.../r19c_build/pnr/10_final.spef PATHS_REPORTS=build/paths_route20

The four scene sessions and the merge took about a minute. The 37 groups are unchanged from Paths of
run route 11 by group, section Groups, and every term matched.

Agreement with the flow and sign-off
------------------------------------

The table gives setup +10.7 ps at SS and hold +7.3 ps at FF in ``func``, and +1,396.5 ps and +7.3 ps
in ``shift``, as sign-off did (setup +10.65 ps from ``acc_root_pos[5]`` into the enable of
``lookup.root.key_gates[9].gate.gate``, hold +7.32 ps from ``upd_req_data[74]`` into
``engine.cmd_remote_base[10]``, row upd_req_in).

The first run of the report (commit 51ded03) read hold +8.1 ps at FF. Its script read the SDC ahead of
the SPEF, and the port budgets take their reference register from the clock arrivals at the time the
SDC is read. On the clock without extracted wires the choice fell on ``engine.leaf_addr[2]``, clocked
at 264.6 ps at FF once the SPEF was in, where sign-off chooses ``lk_rsp_addr[12]`` at 258.9 ps. The
same port path then read +13.0 ps against sign-off's +7.32 ps, and every port row was off by about
5 ps (4.8 ps at SS, 5.7 ps at FF). The script now reads the SPEF first. Rerun on the same files, it
chooses sign-off's registers at both corners (``lookup.root.key_gates[18].separator[18]`` at 477.1 ps
at SS, ``lk_rsp_addr[12]`` at FF), and only the rows with ports moved:

.. list-table::
   :header-rows: 1

   * - row
     - setup SS func, before (ps)
     - setup SS func, now (ps)
     - hold FF func, before (ps)
     - hold FF func, now (ps)
   * - design
     - +10.7
     - +10.7
     - +8.1
     - +7.3
   * - lk_req_in
     - +68.1
     - +72.9
     - +18.8
     - +13.1
   * - lk_rsp_in
     - +37.3
     - +42.1
     - +16.3
     - +10.6
   * - upd_req_in
     - +34.8
     - +39.6
     - +13.0
     - +7.3
   * - upd_rsp_in
     - +145.1
     - +150.0
     - +20.0
     - +14.3

The core outputs moved the other way, 4.8 ps lower at SS and 5.7 to 5.8 ps higher at FF, the scan
ports and the ``rst_n`` bound by 4.8 to 4.9 ps at SS, and the ring ports by 0.1 ps at most. The
repair stage, which chooses over all four scenes in one session, starts the same port path at
259.7 ps and read +8.1 ps.

A SPEF that is not there stops all four sessions before anything is read, and make exits 2
(``make paths`` with ``PATHS_SPEF=.../pnr/10_final_missing.spef``)::

   report_paths: FAIL .../r19c_build/pnr/10_final_missing.spef not found
   make: *** [flow/paths.mk:14: paths] Error 1

Table
-----

Slack in ps, lead and dashes as defined in Paths of run route 11 by group, section Table. The table
is ``paths.rst`` as the merge step of ``flow/report_paths.tcl`` wrote it.

.. list-table::
   :header-rows: 1

   * - group
     - setup SS func (ps)
     - hold FF func (ps)
     - setup SS shift (ps)
     - hold FF shift (ps)
     - worst paths, start to end
   * - design
     - +10.7
     - +7.3
     - +1396.5
     - +7.3
     - setup func: ``acc_root_pos[5]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[9].gate.gate/ENA`` (lead 156.0), in engine_root; hold func: ``upd_req_data[74]`` to ``engine.cmd_remote_base[10]$_DFFE_PP_/D`` (lead -56.0), in upd_req_in; setup shift: ``rst_n`` to ``lk_rsp_valid`` (lead 0.0), in lk_rsp_out, resets_in; hold shift: ``upd_req_data[74]`` to ``engine.cmd_remote_base[10]$_DFFE_PP_/D`` (lead -56.0), in upd_req_in
   * - root
     - +11.6
     - +40.1
     - +9102.6
     - +40.1
     - setup func: ``lookup.root.key[27]$_DFF_P_`` to ``lookup.l1_ram.macro/addr_in[3]`` (lead 57.2); hold func: ``lookup.root.pointers[1][92]$_DFFE_PP_`` to ``lookup.l1_ram.macro/addr_in[2]`` (lead -14.7); setup shift: ``lookup.root.key[27]$_DFF_P_`` to ``lookup.l1_ram.macro/addr_in[3]`` (lead 57.2); hold shift: ``lookup.root.pointers[1][92]$_DFFE_PP_`` to ``lookup.l1_ram.macro/addr_in[2]`` (lead -14.7)
   * - l1_read
     - +585.1
     - +169.9
     - +9676.1
     - +169.9
     - setup func: ``lookup.l1_ram.macro`` to ``engine.tap_l1_row[221]$_DFF_P_/D`` (lead 23.7); hold func: ``lookup.l1_ram.macro`` to ``engine.tap_l1_row[4]$_DFF_P_/D`` (lead -13.6); setup shift: ``lookup.l1_ram.macro`` to ``engine.tap_l1_row[221]$_DFF_P_/D`` (lead 23.7); hold shift: ``lookup.l1_ram.macro`` to ``engine.tap_l1_row[4]$_DFF_P_/D`` (lead -13.6)
   * - l1
     - +12.8
     - +64.5
     - +9103.8
     - +64.5
     - setup func: ``lookup.stage2_key[20]$_DFF_P_`` to ``lookup.l2_ram_0.macro/addr_in[4]`` (lead 97.6); hold func: ``engine.tap_l1_row[184]$_DFF_P_`` to ``lookup.l2_ram_1.macro/addr_in[0]`` (lead 5.3); setup shift: ``lookup.stage2_key[20]$_DFF_P_`` to ``lookup.l2_ram_0.macro/addr_in[4]`` (lead 97.6); hold shift: ``engine.tap_l1_row[184]$_DFF_P_`` to ``lookup.l2_ram_1.macro/addr_in[0]`` (lead 5.3)
   * - l2_read
     - +633.2
     - +107.9
     - +9724.2
     - +107.9
     - setup func: ``lookup.l2_ram_1.macro`` to ``engine.tap_l2_row[173]$_DFF_P_/D`` (lead -28.1); hold func: ``lookup.l2_ram_1.macro`` to ``engine.tap_l2_row[231]$_DFF_P_/D`` (lead -79.2); setup shift: ``lookup.l2_ram_1.macro`` to ``engine.tap_l2_row[173]$_DFF_P_/D`` (lead -28.1); hold shift: ``lookup.l2_ram_1.macro`` to ``engine.tap_l2_row[231]$_DFF_P_/D`` (lead -79.2)
   * - l2
     - +22.2
     - +26.1
     - +9113.2
     - +26.1
     - setup func: ``lookup.stage4_key[20]$_DFF_P_`` to ``lookup.stage5_bank_a$_SDFF_PP0_/D`` (lead 71.1); hold func: ``lookup.stage4_empty$_DFF_P_`` to ``lookup.stage5_bank_a$_SDFF_PP0_/D`` (lead -3.8); setup shift: ``lookup.stage4_key[20]$_DFF_P_`` to ``lookup.stage5_bank_a$_SDFF_PP0_/D`` (lead 71.1); hold shift: ``lookup.stage4_empty$_DFF_P_`` to ``lookup.stage5_bank_a$_SDFF_PP0_/D`` (lead -3.8)
   * - l3_transport
     - +415.1
     - +30.1
     - +9506.1
     - +30.1
     - setup func: ``lookup.stage5_l3_addr[5]$_DFF_P_`` to ``lookup.l3_ram_b1.macro/addr_in[5]`` (lead 99.5); hold func: ``lookup.stage5_l3_addr[8]$_DFF_P_`` to ``lookup.stage6_l3_addr[8]$_DFF_P_/D`` (lead -0.2); setup shift: ``lookup.stage5_l3_addr[5]$_DFF_P_`` to ``lookup.l3_ram_b1.macro/addr_in[5]`` (lead 99.5); hold shift: ``lookup.stage5_l3_addr[8]$_DFF_P_`` to ``lookup.stage6_l3_addr[8]$_DFF_P_/D`` (lead -0.2)
   * - l3_read
     - +586.4
     - +134.9
     - +9677.4
     - +134.9
     - setup func: ``lookup.l3_ram_a1.macro`` to ``engine.tap_l3_row[139]$_DFF_P_/D`` (lead -22.0); hold func: ``lookup.l3_ram_b0.macro`` to ``engine.tap_l3_row[16]$_DFF_P_/D`` (lead -59.2); setup shift: ``lookup.l3_ram_a1.macro`` to ``engine.tap_l3_row[139]$_DFF_P_/D`` (lead -22.0); hold shift: ``lookup.l3_ram_b0.macro`` to ``engine.tap_l3_row[16]$_DFF_P_/D`` (lead -59.2)
   * - l3_mux
     - +402.1
     - +44.1
     - +9493.1
     - +44.1
     - setup func: ``lookup.stage6_bank_b$_SDFF_PP0_`` to ``engine.tap_l3_row[13]$_DFF_P_/D`` (lead 15.7); hold func: ``lookup.stage6_bank_b$_SDFF_PP0_`` to ``engine.tap_l3_row[108]$_DFF_P_/D`` (lead -36.6); setup shift: ``lookup.stage6_bank_b$_SDFF_PP0_`` to ``engine.tap_l3_row[13]$_DFF_P_/D`` (lead 15.7); hold shift: ``lookup.stage6_bank_b$_SDFF_PP0_`` to ``engine.tap_l3_row[108]$_DFF_P_/D`` (lead -36.6)
   * - l3
     - +35.8
     - +52.5
     - +9126.8
     - +52.5
     - setup func: ``lookup.stage7_key[4]$_DFF_P_`` to ``lookup.stage8_leaf_bank[6]$_DFF_P_/D`` (lead 78.0); hold func: ``lookup.stage7_probe$_SDFF_PP0_`` to ``lookup.leaf_addr[2]$_DFF_P_/D`` (lead -5.3); setup shift: ``lookup.stage7_key[4]$_DFF_P_`` to ``lookup.stage8_leaf_bank[6]$_DFF_P_/D`` (lead 78.0); hold shift: ``lookup.stage7_probe$_SDFF_PP0_`` to ``lookup.leaf_addr[2]$_DFF_P_/D`` (lead -5.3)
   * - leaf_select
     - +225.1
     - +13.2
     - +9316.1
     - +13.2
     - setup func: ``lookup.leaf_addr[2]$_DFF_P_`` to ``lookup.leaf_ram_11.macro/addr_in[2]`` (lead 85.2); hold func: ``lookup.leaf_addr[0]$_DFF_P_`` to ``lookup.leaf_ram_0.macro/addr_in[0]`` (lead 8.1); setup shift: ``lookup.leaf_addr[2]$_DFF_P_`` to ``lookup.leaf_ram_11.macro/addr_in[2]`` (lead 85.2); hold shift: ``lookup.leaf_addr[0]$_DFF_P_`` to ``lookup.leaf_ram_0.macro/addr_in[0]`` (lead 8.1)
   * - leaf_read
     - +145.6
     - +175.7
     - +9236.6
     - +175.7
     - setup func: ``lookup.leaf_ram_0.macro`` to ``engine.tap_leaf_entry[36]$_DFF_P_/D`` (lead 16.8); hold func: ``lookup.leaf_ram_3.macro`` to ``engine.tap_leaf_entry[3]$_DFF_P_/D`` (lead -43.9); setup shift: ``lookup.leaf_ram_0.macro`` to ``engine.tap_leaf_entry[36]$_DFF_P_/D`` (lead 16.8); hold shift: ``lookup.leaf_ram_3.macro`` to ``engine.tap_leaf_entry[3]$_DFF_P_/D`` (lead -43.9)
   * - leaf_mux
     - +188.9
     - +84.1
     - +9279.9
     - +84.1
     - setup func: ``lookup.stage9_bank[10]$_SDFF_PP0_`` to ``engine.tap_leaf_entry[56]$_DFF_P_/D`` (lead 44.0); hold func: ``lookup.stage9_bank[5]$_SDFF_PP0_`` to ``engine.tap_leaf_entry[106]$_DFF_P_/D`` (lead -7.2); setup shift: ``lookup.stage9_bank[10]$_SDFF_PP0_`` to ``engine.tap_leaf_entry[56]$_DFF_P_/D`` (lead 44.0); hold shift: ``lookup.stage9_bank[5]$_SDFF_PP0_`` to ``engine.tap_leaf_entry[106]$_DFF_P_/D`` (lead -7.2)
   * - leaf_check
     - +52.6
     - +13.5
     - +9143.6
     - +13.5
     - setup func: ``lookup.check.key[6]$_DFF_P_`` to ``lookup.queue.push_data[50]$_DFF_P_/D`` (lead 41.8); hold func: ``lookup.stage10_tag[9]$_DFF_P_`` to ``lookup.queue.push_data[74]$_DFF_P_/D`` (lead -10.2); setup shift: ``lookup.check.key[6]$_DFF_P_`` to ``lookup.queue.push_data[50]$_DFF_P_/D`` (lead 41.8); hold shift: ``lookup.stage10_tag[9]$_DFF_P_`` to ``lookup.queue.push_data[74]$_DFF_P_/D`` (lead -10.2)
   * - engine_root
     - +10.7
     - +23.5
     - +9101.7
     - +23.5
     - setup func: ``acc_root_pos[5]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[9].gate.gate/ENA`` (lead 156.0); hold func: ``acc_key[0]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[2].separator[0]$_DFFE_PP_/D`` (lead -42.2); setup shift: ``acc_root_pos[5]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[9].gate.gate/ENA`` (lead 156.0); hold shift: ``acc_key[0]$_SDFFCE_PN0P_`` to ``lookup.root.key_gates[2].separator[0]$_DFFE_PP_/D`` (lead -42.2)
   * - engine_l1
     - +286.8
     - +22.0
     - +9377.8
     - +22.0
     - setup func: ``acc_level[1]$_DFFE_PP_`` to ``lookup.l1_ram.macro/addr_in[3]`` (lead 58.0); hold func: ``acc_wdata[112]$_DFFE_PP_`` to ``lookup.l1_ram.macro/wd_in[112]`` (lead -11.6); setup shift: ``acc_level[1]$_DFFE_PP_`` to ``lookup.l1_ram.macro/addr_in[3]`` (lead 58.0); hold shift: ``acc_wdata[112]$_DFFE_PP_`` to ``lookup.l1_ram.macro/wd_in[112]`` (lead -11.6)
   * - engine_l2
     - +138.5
     - +35.1
     - +9229.5
     - +35.1
     - setup func: ``acc_level[0]$_DFFE_PP_`` to ``lookup.l2_ram_0.macro/addr_in[6]`` (lead 109.6); hold func: ``acc_wdata[233]$_SDFFCE_PN0P_`` to ``lookup.l2_ram_1.macro/wd_in[105]`` (lead 25.5); setup shift: ``acc_level[0]$_DFFE_PP_`` to ``lookup.l2_ram_0.macro/addr_in[6]`` (lead 109.6); hold shift: ``acc_wdata[233]$_SDFFCE_PN0P_`` to ``lookup.l2_ram_1.macro/wd_in[105]`` (lead 25.5)
   * - engine_l3
     - +177.0
     - +32.1
     - +9268.0
     - +32.1
     - setup func: ``acc_level[1]$_DFFE_PP_`` to ``lookup.l3_ram_b1.macro/addr_in[5]`` (lead 91.5); hold func: ``acc_wdata[213]$_DFFE_PP_`` to ``lookup.l3_ram_a1.macro/wd_in[85]`` (lead 19.3); setup shift: ``acc_level[1]$_DFFE_PP_`` to ``lookup.l3_ram_b1.macro/addr_in[5]`` (lead 91.5); hold shift: ``acc_wdata[213]$_DFFE_PP_`` to ``lookup.l3_ram_a1.macro/wd_in[85]`` (lead 19.3)
   * - engine_leaf
     - +22.6
     - +59.9
     - +9113.6
     - +59.9
     - setup func: ``acc_wdata[108]$_SDFFCE_PN0P_`` to ``lookup.leaf_ram_11.macro/wd_in[108]`` (lead 121.1); hold func: ``acc_wdata[6]$_DFFE_PP_`` to ``lookup.leaf_ram_0.macro/wd_in[6]`` (lead 13.3); setup shift: ``acc_wdata[108]$_SDFFCE_PN0P_`` to ``lookup.leaf_ram_11.macro/wd_in[108]`` (lead 121.1); hold shift: ``acc_wdata[6]$_DFFE_PP_`` to ``lookup.leaf_ram_0.macro/wd_in[6]`` (lead 13.3)
   * - queue
     - +190.2
     - +42.7
     - +5644.8
     - +42.7
     - setup func: ``lookup.head_valid$_SDFFE_PP0P_`` to ``lk_rsp_valid`` (lead -23.0); hold func: ``lk_rsp_node[8]$_DFFE_PP_`` to ``lk_rsp_node[8]`` (lead -6.1); setup shift: ``lookup.head_valid$_SDFFE_PP0P_`` to ``lk_rsp_valid`` (lead -23.0); hold shift: ``lk_rsp_node[8]$_DFFE_PP_`` to ``lk_rsp_node[8]`` (lead -6.1)
   * - lk_req_in
     - +72.9
     - +13.1
     - +5527.5
     - +13.1
     - setup func: ``lk_req_valid`` to ``lookup.ready_q$_SDFF_PP0_/D`` (lead 64.7); hold func: ``lk_req_addr[29]`` to ``lookup.root.key[13]$_DFF_P_/D`` (lead -28.7); setup shift: ``lk_req_valid`` to ``lookup.ready_q$_SDFF_PP0_/D`` (lead 64.7); hold shift: ``lk_req_addr[29]`` to ``lookup.root.key[13]$_DFF_P_/D`` (lead -28.7)
   * - lk_req_out
     - +165.7
     - +152.5
     - +1429.0
     - +152.5
     - setup func: ``lookup.ready_q$_SDFF_PP0_`` to ``lk_req_ready`` (lead -5.8); hold func: ``lookup.ready_q$_SDFF_PP0_`` to ``lk_req_ready`` (lead 2.2); setup shift: ``rst_n`` to ``lk_req_ready`` (lead 0.0); hold shift: ``lookup.ready_q$_SDFF_PP0_`` to ``lk_req_ready`` (lead 2.2)
   * - lk_rsp_in
     - +42.1
     - +10.6
     - +5496.7
     - +10.6
     - setup func: ``lk_rsp_ready`` to ``lk_rsp_addr[40]$_DFFE_PP_/D`` (lead 73.3); hold func: ``lk_rsp_ready`` to ``lookup.lookup_faulted$_SDFF_PP0_/D`` (lead -37.5); setup shift: ``lk_rsp_ready`` to ``lk_rsp_addr[40]$_DFFE_PP_/D`` (lead 73.3); hold shift: ``lk_rsp_ready`` to ``lookup.lookup_faulted$_SDFF_PP0_/D`` (lead -37.5)
   * - lk_rsp_out
     - +148.5
     - +42.7
     - +1396.5
     - +42.7
     - setup func: ``core_reset_sync.release_sync.q$_DFF_P_`` to ``lk_rsp_valid`` (lead 12.0); hold func: ``lk_rsp_node[8]$_DFFE_PP_`` to ``lk_rsp_node[8]`` (lead -6.1); setup shift: ``rst_n`` to ``lk_rsp_valid`` (lead 0.0); hold shift: ``lk_rsp_node[8]$_DFFE_PP_`` to ``lk_rsp_node[8]`` (lead -6.1)
   * - upd_req_in
     - +39.6
     - +7.3
     - +5585.1
     - +7.3
     - setup func: ``upd_req_valid`` to ``engine.cmd_remote_base[22]$_DFFE_PP_/D`` (lead 36.8); hold func: ``upd_req_data[74]`` to ``engine.cmd_remote_base[10]$_DFFE_PP_/D`` (lead -56.0); setup shift: ``upd_req_valid`` to ``engine.cmd_remote_base[22]$_DFFE_PP_/D`` (lead 36.8); hold shift: ``upd_req_data[74]`` to ``engine.cmd_remote_base[10]$_DFFE_PP_/D`` (lead -56.0)
   * - upd_req_out
     - +124.9
     - +97.1
     - +1463.8
     - +97.1
     - setup func: ``core_reset_sync.release_sync.q$_DFF_P_`` to ``upd_req_ready`` (lead 12.0); hold func: ``engine.req_ready$_SDFF_PP0_`` to ``upd_req_ready`` (lead 11.7); setup shift: ``rst_n`` to ``upd_req_ready`` (lead 0.0); hold shift: ``engine.req_ready$_SDFF_PP0_`` to ``upd_req_ready`` (lead 11.7)
   * - upd_rsp_in
     - +150.0
     - +14.3
     - +5695.5
     - +14.3
     - setup func: ``upd_rsp_ready`` to ``engine.rsp_valid$_SDFFE_PP0P_/D`` (lead 47.3); hold func: ``upd_rsp_ready`` to ``engine.req_ready$_SDFF_PP0_/D`` (lead -49.5); setup shift: ``upd_rsp_ready`` to ``engine.rsp_valid$_SDFFE_PP0P_/D`` (lead 47.3); hold shift: ``upd_rsp_ready`` to ``engine.req_ready$_SDFF_PP0_/D`` (lead -49.5)
   * - upd_rsp_out
     - +127.6
     - +62.3
     - +1466.5
     - +62.3
     - setup func: ``core_reset_sync.release_sync.q$_DFF_P_`` to ``upd_rsp_valid`` (lead 12.0); hold func: ``upd_rsp_tag[10]$_SDFFE_PP0P_`` to ``upd_rsp_tag[10]`` (lead 12.2); setup shift: ``rst_n`` to ``upd_rsp_valid`` (lead 0.0); hold shift: ``upd_rsp_tag[10]$_SDFFE_PP0P_`` to ``upd_rsp_tag[10]`` (lead 12.2)
   * - ring_in_in
     - +2327.9
     - +13.7
     - +5577.9
     - +13.7
     - setup func: ``ring_in_valid`` to ``ring.node.buffer_data[23]$_DFFE_PP_/D`` (lead 14.6); hold func: ``ring_in_data[37]`` to ``ring.node.address[5]$_DFFE_PP_/D`` (lead -8.9); setup shift: ``ring_in_valid`` to ``ring.node.buffer_data[23]$_DFFE_PP_/D`` (lead 14.6); hold shift: ``ring_in_data[37]`` to ``ring.node.address[5]$_DFFE_PP_/D`` (lead -8.9)
   * - ring_in_out
     - +2488.9
     - +64.4
     - +1718.4
     - +64.4
     - setup func: ``ring_reset_sync.release_sync.q$_DFF_P_`` to ``ring_in_ready`` (lead 0.6); hold func: ``ring.node.in_ready_q$_SDFF_PP0_`` to ``ring_in_ready`` (lead 0.2); setup shift: ``ring_rst_n`` to ``ring_in_ready`` (lead 0.0); hold shift: ``ring.node.in_ready_q$_SDFF_PP0_`` to ``ring_in_ready`` (lead 0.2)
   * - ring_out_in
     - +2305.8
     - +15.4
     - +5555.8
     - +15.4
     - setup func: ``ring_out_ready`` to ``ring.node.scratch[31]$_SDFFE_PP0P_/D`` (lead 15.6); hold func: ``ring_out_ready`` to ``ring.node.out_valid_q$_SDFFE_PP0P_/D`` (lead -8.1); setup shift: ``ring_out_ready`` to ``ring.node.scratch[31]$_SDFFE_PP0P_/D`` (lead 15.6); hold shift: ``ring_out_ready`` to ``ring.node.out_valid_q$_SDFFE_PP0P_/D`` (lead -8.1)
   * - ring_out_out
     - +2519.7
     - +47.8
     - +1744.1
     - +47.8
     - setup func: ``ring_reset_sync.release_sync.q$_DFF_P_`` to ``ring_out_valid`` (lead 0.6); hold func: ``ring_out_data[8]$_DFFE_PP_`` to ``ring_out_data[8]`` (lead -0.4); setup shift: ``ring_rst_n`` to ``ring_out_valid`` (lead 0.0); hold shift: ``ring_out_data[8]$_DFFE_PP_`` to ``ring_out_data[8]`` (lead -0.4)
   * - scan_in
     - +250.9
     - +14.0
     - +5705.5
     - +14.0
     - setup func: ``scan_in[2]`` to ``lookup.root.key_gates[18].separator[27]$_DFFE_PP_/SI`` (lead 57.9); hold func: ``scan_in[8]`` to ``ring.node.buffer_data[3]$_DFFE_PP_/SI`` (lead -8.7); setup shift: ``scan_in[2]`` to ``lookup.root.key_gates[18].separator[27]$_DFFE_PP_/SI`` (lead 57.9); hold shift: ``scan_in[8]`` to ``ring.node.buffer_data[3]$_DFFE_PP_/SI`` (lead -8.7)
   * - scan_out
     - +110.9
     - +54.2
     - +5565.5
     - +54.2
     - setup func: ``lookup.stage0_tag[5]$_DFF_P_`` to ``scan_out[0]`` (lead -1.7); hold func: ``ring_out_data[45]$_DFFE_PP_`` to ``scan_out[8]`` (lead -0.7); setup shift: ``lookup.stage0_tag[5]$_DFF_P_`` to ``scan_out[0]`` (lead -1.7); hold shift: ``ring_out_data[45]$_DFFE_PP_`` to ``scan_out[8]`` (lead -0.7)
   * - resets_in
     - +612.3
     - -
     - +1396.5
     - +21.5
     - setup func: ``rst_n`` to ``core_reset_sync.release_sync.stage1$_DFF_P_/D``; hold func: none, false path in func.sdc; setup shift: ``rst_n`` to ``lk_rsp_valid`` (lead 0.0); hold shift: ``ring_rst_n`` to ``ring_reset_sync.release_sync.stage1$_DFF_P_/D`` (lead -8.8)
   * - ring_to_core
     - +682.5
     - -
     - +9773.5
     - -
     - setup func: ``ring.core.core_index[1]$_DFFE_PP_`` to ``ring.core.held_index[1]$_DFFE_PP_/D``; hold func: none, false path between the clocks; setup shift: ``ring.core.core_index[1]$_DFFE_PP_`` to ``ring.core.held_index[1]$_DFFE_PP_/D``; hold shift: none, false path between the clocks
   * - core_to_ring
     - +660.0
     - -
     - +9751.0
     - -
     - setup func: ``ring.core.core_rdata[29]$_SDFFCE_PP0P_`` to ``ring_out_data[29]$_DFFE_PP_/D``; hold func: none, false path between the clocks; setup shift: ``ring.core.core_rdata[29]$_SDFFCE_PP0P_`` to ``ring_out_data[29]$_DFFE_PP_/D``; hold shift: none, false path between the clocks
   * - scan_shift
     - +110.9
     - +8.7
     - +5565.5
     - +8.7
     - setup func: ``lookup.stage0_tag[5]$_DFF_P_`` to ``scan_out[0]`` (lead -1.7); hold func: ``lookup.queue.push_data[15]$_DFF_P_`` to ``lookup.queue.entries[169]$_DFF_P_/SI`` (lead -10.5); setup shift: ``lookup.stage0_tag[5]$_DFF_P_`` to ``scan_out[0]`` (lead -1.7); hold shift: ``lookup.queue.push_data[15]$_DFF_P_`` to ``lookup.queue.entries[169]$_DFF_P_/SI`` (lead -10.5)

Since commit a7740f5 the shift SDC holds scan enable at the flops' ``SE`` pins and not at the port,
so the timer passes the clock through every clock gate in ``shift``. The SRAMs and the gated
registers are clocked there, the four read rows are timed (setup 9,091 ps above ``func``, the
difference of the 10,000 ps and 909 ps periods), and every scan shift end has a check. Each hold
row in ``shift`` now reads as in ``func``, except resets_in, which has no hold check in ``func``.
The script still gives "SRAM clocks gated off in the timer" as the reason for no path in the read
rows, so each shift session prints a note such as::

   note: shift slow: l1_read: a timed path where none was expected (SRAM clocks gated off in the timer)

The endpoints without a check are those of run route 11 in ``func`` (21 of 265 in engine_l1, 21 of
278 in engine_l2, 42 of 556 in engine_l3, one output of upd_rsp_out, one end of each crossing at
FF), and ``shift`` now has the same ones.

Against run route 11
--------------------

The clock spine of the present flow brings the clock about 100 ps earlier at SS. The port
reference register is clocked at 481.9 ps against 591.1 ps, the request register at 484.1 ps
against 594.4 ps and the L1 macro at 420.9 ps against 504.5 ps, while ``ring_clk`` moved by 4 ps.
On a path between two core registers the shift cancels, and what moves the slack is the lead. The
repair stage now sizes setup to 10 ps and has three rounds, the third of which took the worst
internal hold path at FF from +5.0 to +8.1 ps. Figures are setup at SS and hold at FF in ``func`` unless stated.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - row
     - check
     - route 11 (ps)
     - route 20 (ps)
     - cause in the path lines
   * - design
     - setup
     - +4.7
     - +10.7
     - the engine path of run route 11 (``engine.pass`` to ``engine.held_sep``) reads +18.2 ps now.
       The worst is the engine's enable of a root separator clock gate, whose clock leads the
       engine register by 156.0 ps (129.3 ps before)
   * - design
     - hold
     - +5.0
     - +7.3
     - the port path ``upd_req_data[74]`` into ``engine.cmd_remote_base[10]``; the third repair round
       took the internal path ``engine.tap_l1_row[216]`` to ``engine.row_l1[216]`` from +5.0 to +8.1 ps
   * - resets_in
     - setup
     - +467.6
     - +612.3
     - the ``rst_n`` bound ignores the capture clock but its input delay starts at the reference
       register's clock, 109 ps earlier, and the hold buffer chain to the synchronizer is 30 ps shorter
   * - leaf_read
     - setup
     - +218.4
     - +145.6
     - ``leaf_ram_0`` now drives 36.6 fF instead of 31.3 fF, and the first gate of the bank mux takes
       236.4 ps with its wire against 191.4 ps. The macro also lags its row register by 16.8 ps,
       10.2 ps more
   * - scan_out, scan_shift
     - setup
     - +154.1
     - +110.9
     - the three wire buffers and the port buffer from ``lookup.stage0_tag[5]`` to ``scan_out[0]``
       take 30 ps more, and the register is clocked 6.5 ps ahead of the reference register
       against 14.9 ps
   * - lk_req_in
     - setup
     - +31.1
     - +72.9
     - the capture lead falls from 82.7 to 64.7 ps, the input path is 15 ps faster and the
       ``lookup.ready_q`` register, now ``SDFHx1_ASAP7_75t_L``, has 8.8 ps less setup
   * - l3_transport
     - setup
     - +452.0
     - +415.1
     - the L3 macro clock leads the L3 address register by 99.5 ps against 68.5 ps, and the path
       takes 6 ps more
   * - leaf_select
     - setup
     - +199.4
     - +225.1
     - the leaf macro clock leads by 85.2 ps against 100.0 ps, and the path is 11 ps faster
   * - engine_leaf
     - setup
     - +46.7
     - +22.6
     - the inverter and six buffers from ``acc_wdata[108]`` to ``leaf_ram_11`` take 20.5 ps more,
       and the macro clock leads by 121.1 ps against 117.5 ps
   * - upd_req_in
     - setup
     - +13.7
     - +39.6
     - the capture lead falls from 69.0 to 36.8 ps, and the path takes 6 ps more
   * - l1
     - hold
     - +88.3
     - +64.5
     - the worst is now the L1 row into the ``lookup.l2_ram_1`` address, lead 5.3 ps
   * - shift columns
     - hold
     - +5.5 to +242.2
     - as ``func``
     - the clock gates pass the clock in ``shift`` (commit a7740f5), for example engine_l2 at
       +35.1 ps against +242.2 ps

Against the plan's cycle budgets
--------------------------------

The Cycle budgets section of the Sheema-RST specification before this run gave the figures of run
route 11. Against run route 20, setup at SS in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - path
     - plan
     - run route 20
   * - leads into the macros
     - 16 to 100 ps. L1 16 ps from the request register, 45 ps from the separators, L2 88 ps,
       L3 69 ps, leaf 100 ps
     - 40 to 100 ps. L1 57 ps from the request register (+11.6 ps), 40 ps from the separators
       (+17.4 ps), L2 98 ps from the key register of the L1 stage (+12.8 ps) and 100 ps from the L1
       row register (+27.3 ps), L3 100 ps, leaf 85 ps
   * - row register to next macro input
     - 732 to 816 ps, +6.6 ps (root to L1)
     - 732 to 792 ps, +11.6 ps (request register to L1)
   * - row register to flop, and flop to flop
     - 882 ps, +4.7 ps (in the engine)
     - 882 ps, +12.5 ps (in the engine, ``engine.cmd_limit[2]`` to ``acc_key[6]``)
   * - macro output to row register
     - 621 to 689 ps, +218.4 ps (leaf). L2 and L3 macros lead by 47 and 30 ps, L1 and leaf lag by
       21 and 7 ps
     - 618 to 670 ps, +145.6 ps (leaf). L2 and L3 lead by 28 and 22 ps, L1 and leaf lag by 24 and
       17 ps
   * - L2, L3 and leaf check into flops
     - +24.5, +20.6 and +49.0 ps, L3 transport with 452 ps to spare
     - +22.2, +35.8 and +52.6 ps, L3 transport with 415 ps to spare
   * - ``lk_`` ports
     - +31.1 ps (``lk_req_valid``), +34.0 ps (``lk_rsp_ready``). Reference clock 591 ps, capture
       508 ps, 69 to 83 ps taken from the input budgets
     - +72.9 and +42.1 ps. Reference clock 477 ps, capture 412 ps at the ``lk_req_ready``
       register, 37 to 73 ps taken from the ``lk_`` and ``upd_`` input budgets
   * - ``upd_`` ports
     - +13.7 ps (``upd_req_valid``), the tightest port path
     - +39.6 ps, still the tightest
   * - ``ring_`` ports
     - +2,277.0 ps (``ring_out_ready``)
     - +2,305.8 ps
   * - worst setup path of the block
     - in the engine, +4.7 ps, ahead of the root compare (+6.6 ps) and the enables of the root
       separator clock gates (+7.1 ps)
     - the enable of a root separator clock gate, +10.7 ps, ahead of the root compare (+11.6 ps)

The macros' setup and hold checks are still 50 ps and the macro clock to output 239.8 ps at SS. The
leads from the separators and from the L1 row register, and the worst flop to flop path, come from
one further OpenROAD session on the same files (``report_checks`` from those registers to the L1
and L2 macro inputs, and the 400 worst setup endpoints), since each group row gives only the worst
of all its starts. The plan's Cycle budgets section is brought up to these figures in the same
commit as this record.

Not run or checked
------------------

The script's reason for no path in the four read rows in ``shift`` is out of date
and was not changed either. Only SS and FF were reported, and the TT corner that sign-off also
times was not. The endpoints without a check in the engine rows were counted but not traced.
