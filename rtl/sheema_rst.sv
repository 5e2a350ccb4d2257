module sheema_rst
  import sheema_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   lk_req_valid,
  output logic                   lk_req_ready,
  input  logic [ADDR_W-1:0]      lk_req_addr,
  input  logic [TAG_W-1:0]       lk_req_tag,
  output logic                   lk_rsp_valid,
  input  logic                   lk_rsp_ready,
  output logic [TAG_W-1:0]       lk_rsp_tag,
  output logic                   lk_rsp_fault,
  output logic [NODE_W-1:0]      lk_rsp_node,
  output logic [ADDR_W-1:0]      lk_rsp_addr,
  output logic [PERM_W-1:0]      lk_rsp_perm,

  input  logic                   upd_req_valid,
  output logic                   upd_req_ready,
  input  logic [CMD_W-1:0]       upd_req_data,
  output logic                   upd_rsp_valid,
  input  logic                   upd_rsp_ready,
  output logic [TAG_W-1:0]       upd_rsp_tag,
  output logic [STATUS_W-1:0]    upd_rsp_status,

  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [RING_W-1:0]      ring_out_data,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset;
  logic ring_reset;

  reset_sync core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  reset_sync ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .reset(ring_reset)
  );

  // engine access to the fence
  logic                   acc_valid;
  logic [1:0]             acc_kind;
  logic [2:0]             acc_level;
  logic [PTR_W-1:0]       acc_addr;
  logic [ROW_W-1:0]       acc_wdata;
  logic [KEY_W-1:0]       acc_key;
  logic [2:0]             acc_root_op;
  logic [ROOT_IDX_W:0]    acc_root_pos;
  logic [ROOT_PTR_W-1:0]  acc_root_ptr;
  logic                   acc_done;

  // fence to pipeline
  logic slot_hold;
  logic slot_free;
  logic eng_slot_mark;
  logic probe_inject;
  logic eng_root_sel;
  logic eng_l1_sel;
  logic eng_l2_sel;
  logic eng_l3_sel;
  logic eng_leaf_sel;
  logic cap_root;
  logic cap_l1;
  logic cap_l2;
  logic cap_l3;
  logic cap_leaf;
  logic lookup_root_access;
  logic lookup_l1_access;
  logic lookup_l2_access;
  logic lookup_l3_access;
  logic lookup_leaf_access;

  // probe and read taps
  logic                    tap_root_empty;
  logic [ROOT_COUNT_W-1:0] tap_root_count;
  logic [ROOT_IDX_W-1:0]   tap_root_idx;
  logic [KEY_W-1:0]        tap_root_sep_lo;
  logic [KEY_W-1:0]        tap_root_sep_hi;
  logic [ROOT_PTR_W-1:0]   tap_root_ptr_left;
  logic [ROOT_PTR_W-1:0]   tap_root_ptr;
  logic [ROOT_PTR_W-1:0]   tap_root_ptr_right;
  logic [L1_ADDR_W-1:0]    tap_l1_addr;
  logic [ROW_W-1:0]        tap_l1_row;
  logic [IDX_W-1:0]        tap_l1_idx;
  logic [L2_ADDR_W-1:0]    tap_l2_addr;
  logic [ROW_W-1:0]        tap_l2_row;
  logic [IDX_W-1:0]        tap_l2_idx;
  logic [L3_ADDR_W-1:0]    tap_l3_addr;
  logic [ROW_W-1:0]        tap_l3_row;
  logic [IDX_W-1:0]        tap_l3_idx;
  logic [LEAF_ADDR_W-1:0]  tap_leaf_addr;
  logic [LEAF_W-1:0]       tap_leaf_entry;

  // core registers
  logic                    lookup_stop;
  logic                    update_stop;
  logic                    lookup_accepted;
  logic                    lookup_faulted;
  logic                    update_responded;
  logic                    engine_busy;
  logic                    table_empty;
  logic [LEAF_ADDR_W:0]    entry_count;

  lookup_pipe lookup (
    .clk(clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_addr(lk_req_addr),
    .lk_req_tag(lk_req_tag),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_ready(lk_rsp_ready),
    .lk_rsp_tag(lk_rsp_tag),
    .lk_rsp_fault(lk_rsp_fault),
    .lk_rsp_node(lk_rsp_node),
    .lk_rsp_addr(lk_rsp_addr),
    .lk_rsp_perm(lk_rsp_perm),
    .lookup_stop(lookup_stop),
    .lookup_accepted(lookup_accepted),
    .lookup_faulted(lookup_faulted),
    .slot_hold(slot_hold),
    .slot_free(slot_free),
    .eng_slot_mark(eng_slot_mark),
    .probe_inject(probe_inject),
    .eng_root_sel(eng_root_sel),
    .eng_l1_sel(eng_l1_sel),
    .eng_l2_sel(eng_l2_sel),
    .eng_l3_sel(eng_l3_sel),
    .eng_leaf_sel(eng_leaf_sel),
    .lookup_root_access(lookup_root_access),
    .lookup_l1_access(lookup_l1_access),
    .lookup_l2_access(lookup_l2_access),
    .lookup_l3_access(lookup_l3_access),
    .lookup_leaf_access(lookup_leaf_access),
    .acc_kind(acc_kind),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_key(acc_key),
    .acc_root_op(acc_root_op),
    .acc_root_pos(acc_root_pos),
    .acc_root_ptr(acc_root_ptr),
    .tap_root_empty(tap_root_empty),
    .tap_root_count(tap_root_count),
    .tap_root_idx(tap_root_idx),
    .tap_root_sep_lo(tap_root_sep_lo),
    .tap_root_sep_hi(tap_root_sep_hi),
    .tap_root_ptr_left(tap_root_ptr_left),
    .tap_root_ptr(tap_root_ptr),
    .tap_root_ptr_right(tap_root_ptr_right),
    .tap_l1_addr(tap_l1_addr),
    .tap_l1_row(tap_l1_row),
    .tap_l1_idx(tap_l1_idx),
    .tap_l2_addr(tap_l2_addr),
    .tap_l2_row(tap_l2_row),
    .tap_l2_idx(tap_l2_idx),
    .tap_l3_addr(tap_l3_addr),
    .tap_l3_row(tap_l3_row),
    .tap_l3_idx(tap_l3_idx),
    .tap_leaf_addr(tap_leaf_addr),
    .tap_leaf_entry(tap_leaf_entry)
  );

  split_fence fence (
    .clk(clk),
    .reset(core_reset),
    .acc_valid(acc_valid),
    .acc_kind(acc_kind),
    .acc_level(acc_level),
    .acc_done(acc_done),
    .slot_hold(slot_hold),
    .slot_free(slot_free),
    .eng_slot_mark(eng_slot_mark),
    .probe_inject(probe_inject),
    .eng_root_sel(eng_root_sel),
    .eng_l1_sel(eng_l1_sel),
    .eng_l2_sel(eng_l2_sel),
    .eng_l3_sel(eng_l3_sel),
    .eng_leaf_sel(eng_leaf_sel),
    .cap_root(cap_root),
    .cap_l1(cap_l1),
    .cap_l2(cap_l2),
    .cap_l3(cap_l3),
    .cap_leaf(cap_leaf),
    .lookup_root_access(lookup_root_access),
    .lookup_l1_access(lookup_l1_access),
    .lookup_l2_access(lookup_l2_access),
    .lookup_l3_access(lookup_l3_access),
    .lookup_leaf_access(lookup_leaf_access)
  );

  update_engine engine (
    .clk(clk),
    .reset(core_reset),
    .upd_req_valid(upd_req_valid),
    .upd_req_ready(upd_req_ready),
    .upd_req_data(upd_req_data),
    .upd_rsp_valid(upd_rsp_valid),
    .upd_rsp_ready(upd_rsp_ready),
    .upd_rsp_tag(upd_rsp_tag),
    .upd_rsp_status(upd_rsp_status),
    .update_stop(update_stop),
    .update_responded(update_responded),
    .engine_busy(engine_busy),
    .table_empty(table_empty),
    .entry_count(entry_count),
    .acc_valid(acc_valid),
    .acc_kind(acc_kind),
    .acc_level(acc_level),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_key(acc_key),
    .acc_root_op(acc_root_op),
    .acc_root_pos(acc_root_pos),
    .acc_root_ptr(acc_root_ptr),
    .acc_done(acc_done),
    .cap_root(cap_root),
    .cap_l1(cap_l1),
    .cap_l2(cap_l2),
    .cap_l3(cap_l3),
    .cap_leaf(cap_leaf),
    .tap_root_empty(tap_root_empty),
    .tap_root_count(tap_root_count),
    .tap_root_idx(tap_root_idx),
    .tap_root_sep_lo(tap_root_sep_lo),
    .tap_root_sep_hi(tap_root_sep_hi),
    .tap_root_ptr_left(tap_root_ptr_left),
    .tap_root_ptr(tap_root_ptr),
    .tap_root_ptr_right(tap_root_ptr_right),
    .tap_l1_addr(tap_l1_addr),
    .tap_l1_row(tap_l1_row),
    .tap_l1_idx(tap_l1_idx),
    .tap_l2_addr(tap_l2_addr),
    .tap_l2_row(tap_l2_row),
    .tap_l2_idx(tap_l2_idx),
    .tap_l3_addr(tap_l3_addr),
    .tap_l3_row(tap_l3_row),
    .tap_l3_idx(tap_l3_idx),
    .tap_leaf_addr(tap_leaf_addr),
    .tap_leaf_entry(tap_leaf_entry)
  );

  reg_ring ring (
    .clk(clk),
    .core_reset(core_reset),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .lookup_stop(lookup_stop),
    .update_stop(update_stop),
    .lookup_accepted(lookup_accepted),
    .lookup_faulted(lookup_faulted),
    .update_responded(update_responded),
    .engine_busy(engine_busy),
    .table_empty(table_empty),
    .entry_count(entry_count)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
