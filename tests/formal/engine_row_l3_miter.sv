module engine_row_l3_miter
  import sheema_pkg::*;
(
  input  logic clk,
  input  logic reset_in,
  input  logic slot_free,
  input  logic upd_req_valid,
  input  logic [CMD_W-1:0] upd_req_data,
  input  logic upd_rsp_ready,
  input  logic update_stop,
  input  logic tap_root_empty,
  input  logic [ROOT_COUNT_W-1:0] tap_root_count,
  input  logic [ROOT_PTR_W-1:0] tap_root_ptr,
  input  logic [ROOT_IDX_W-1:0] tap_root_idx,
  input  logic [KEY_W-1:0] tap_root_sep_lo,
  input  logic [KEY_W-1:0] tap_root_sep_hi,
  input  logic [ROOT_PTR_W-1:0] tap_root_ptr_left,
  input  logic [ROOT_PTR_W-1:0] tap_root_ptr_right,
  input  logic [L1_ADDR_W-1:0] tap_l1_addr,
  input  logic [ROW_W-1:0] tap_l1_row,
  input  logic [IDX_W-1:0] tap_l1_idx,
  input  logic [L2_ADDR_W-1:0] tap_l2_addr,
  input  logic [ROW_W-1:0] tap_l2_row,
  input  logic [IDX_W-1:0] tap_l2_idx,
  input  logic [L3_ADDR_W-1:0] tap_l3_addr,
  input  logic [ROW_W-1:0] tap_l3_row,
  input  logic [IDX_W-1:0] tap_l3_idx,
  input  logic [LEAF_ADDR_W-1:0] tap_leaf_addr,
  input  logic [LEAF_W-1:0] tap_leaf_entry
);

  logic started = 1'b0;
  logic reset;

  // reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = !started || reset_in;

  // reference
  logic reference_upd_req_ready;
  logic reference_upd_rsp_valid;
  logic [TAG_W-1:0] reference_upd_rsp_tag;
  logic [STATUS_W-1:0] reference_upd_rsp_status;
  logic reference_update_responded;
  logic reference_engine_busy;
  logic reference_table_empty;
  logic [LEAF_ADDR_W:0] reference_entry_count;
  logic reference_acc_valid;
  logic [1:0] reference_acc_kind;
  logic [2:0] reference_acc_level;
  logic [PTR_W-1:0] reference_acc_addr;
  logic [ROW_W-1:0] reference_acc_wdata;
  logic [KEY_W-1:0] reference_acc_key;
  logic [2:0] reference_acc_root_op;
  logic [ROOT_IDX_W:0] reference_acc_root_pos;
  logic [ROOT_PTR_W-1:0] reference_acc_root_ptr;
  logic reference_acc_done;
  logic reference_cap_l1;
  logic reference_cap_l2;
  logic reference_cap_l3;
  logic reference_cap_leaf;
  logic reference_cap_root;

  update_engine reference_engine (
    .clk(clk),
    .reset(reset),
    .upd_req_valid(upd_req_valid),
    .upd_req_ready(reference_upd_req_ready),
    .upd_req_data(upd_req_data),
    .upd_rsp_valid(reference_upd_rsp_valid),
    .upd_rsp_ready(upd_rsp_ready),
    .upd_rsp_tag(reference_upd_rsp_tag),
    .upd_rsp_status(reference_upd_rsp_status),
    .update_stop(update_stop),
    .update_responded(reference_update_responded),
    .engine_busy(reference_engine_busy),
    .table_empty(reference_table_empty),
    .entry_count(reference_entry_count),
    .acc_valid(reference_acc_valid),
    .acc_kind(reference_acc_kind),
    .acc_level(reference_acc_level),
    .acc_addr(reference_acc_addr),
    .acc_wdata(reference_acc_wdata),
    .acc_key(reference_acc_key),
    .acc_root_op(reference_acc_root_op),
    .acc_root_pos(reference_acc_root_pos),
    .acc_root_ptr(reference_acc_root_ptr),
    .acc_done(reference_acc_done),
    .cap_root(reference_cap_root),
    .cap_l1(reference_cap_l1),
    .cap_l2(reference_cap_l2),
    .cap_l3(reference_cap_l3),
    .cap_leaf(reference_cap_leaf),
    .tap_root_empty(tap_root_empty),
    .tap_root_count(tap_root_count),
    .tap_root_ptr(tap_root_ptr),
    .tap_root_idx(tap_root_idx),
    .tap_root_sep_lo(tap_root_sep_lo),
    .tap_root_sep_hi(tap_root_sep_hi),
    .tap_root_ptr_left(tap_root_ptr_left),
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

  split_fence reference_fence (
    .clk(clk),
    .reset(reset),
    .acc_valid(reference_acc_valid),
    .acc_kind(reference_acc_kind),
    .acc_level(reference_acc_level),
    .acc_done(reference_acc_done),
    .slot_hold(),
    .slot_free(slot_free),
    .eng_slot_mark(),
    .probe_inject(),
    .eng_root_sel(),
    .eng_l1_sel(),
    .eng_l2_sel(),
    .eng_l3_sel(),
    .eng_leaf_sel(),
    .cap_root(reference_cap_root),
    .cap_l1(reference_cap_l1),
    .cap_l2(reference_cap_l2),
    .cap_l3(reference_cap_l3),
    .cap_leaf(reference_cap_leaf),
    .lookup_root_access(1'b0),
    .lookup_l1_access(1'b0),
    .lookup_l2_access(1'b0),
    .lookup_l3_access(1'b0),
    .lookup_leaf_access(1'b0)
  );

  // mutant
  logic mutant_upd_req_ready;
  logic mutant_upd_rsp_valid;
  logic [TAG_W-1:0] mutant_upd_rsp_tag;
  logic [STATUS_W-1:0] mutant_upd_rsp_status;
  logic mutant_update_responded;
  logic mutant_engine_busy;
  logic mutant_table_empty;
  logic [LEAF_ADDR_W:0] mutant_entry_count;
  logic mutant_acc_valid;
  logic [1:0] mutant_acc_kind;
  logic [2:0] mutant_acc_level;
  logic [PTR_W-1:0] mutant_acc_addr;
  logic [ROW_W-1:0] mutant_acc_wdata;
  logic [KEY_W-1:0] mutant_acc_key;
  logic [2:0] mutant_acc_root_op;
  logic [ROOT_IDX_W:0] mutant_acc_root_pos;
  logic [ROOT_PTR_W-1:0] mutant_acc_root_ptr;
  logic mutant_acc_done;
  logic mutant_cap_l1;
  logic mutant_cap_l2;
  logic mutant_cap_l3;
  logic mutant_cap_leaf;
  logic mutant_cap_root;

  update_engine_mutant mutant_engine (
    .clk(clk),
    .reset(reset),
    .upd_req_valid(upd_req_valid),
    .upd_req_ready(mutant_upd_req_ready),
    .upd_req_data(upd_req_data),
    .upd_rsp_valid(mutant_upd_rsp_valid),
    .upd_rsp_ready(upd_rsp_ready),
    .upd_rsp_tag(mutant_upd_rsp_tag),
    .upd_rsp_status(mutant_upd_rsp_status),
    .update_stop(update_stop),
    .update_responded(mutant_update_responded),
    .engine_busy(mutant_engine_busy),
    .table_empty(mutant_table_empty),
    .entry_count(mutant_entry_count),
    .acc_valid(mutant_acc_valid),
    .acc_kind(mutant_acc_kind),
    .acc_level(mutant_acc_level),
    .acc_addr(mutant_acc_addr),
    .acc_wdata(mutant_acc_wdata),
    .acc_key(mutant_acc_key),
    .acc_root_op(mutant_acc_root_op),
    .acc_root_pos(mutant_acc_root_pos),
    .acc_root_ptr(mutant_acc_root_ptr),
    .acc_done(mutant_acc_done),
    .cap_root(mutant_cap_root),
    .cap_l1(mutant_cap_l1),
    .cap_l2(mutant_cap_l2),
    .cap_l3(mutant_cap_l3),
    .cap_leaf(mutant_cap_leaf),
    .tap_root_empty(tap_root_empty),
    .tap_root_count(tap_root_count),
    .tap_root_ptr(tap_root_ptr),
    .tap_root_idx(tap_root_idx),
    .tap_root_sep_lo(tap_root_sep_lo),
    .tap_root_sep_hi(tap_root_sep_hi),
    .tap_root_ptr_left(tap_root_ptr_left),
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

  split_fence mutant_fence (
    .clk(clk),
    .reset(reset),
    .acc_valid(mutant_acc_valid),
    .acc_kind(mutant_acc_kind),
    .acc_level(mutant_acc_level),
    .acc_done(mutant_acc_done),
    .slot_hold(),
    .slot_free(slot_free),
    .eng_slot_mark(),
    .probe_inject(),
    .eng_root_sel(),
    .eng_l1_sel(),
    .eng_l2_sel(),
    .eng_l3_sel(),
    .eng_leaf_sel(),
    .cap_root(mutant_cap_root),
    .cap_l1(mutant_cap_l1),
    .cap_l2(mutant_cap_l2),
    .cap_l3(mutant_cap_l3),
    .cap_leaf(mutant_cap_leaf),
    .lookup_root_access(1'b0),
    .lookup_l1_access(1'b0),
    .lookup_l2_access(1'b0),
    .lookup_l3_access(1'b0),
    .lookup_leaf_access(1'b0)
  );

  // every output of the engine equal in every cycle
  logic equal;

  assign equal = {reference_upd_req_ready,
                   reference_upd_rsp_valid,
                   reference_upd_rsp_tag,
                   reference_upd_rsp_status,
                   reference_update_responded,
                   reference_engine_busy,
                   reference_table_empty,
                   reference_entry_count,
                   reference_acc_valid,
                   reference_acc_kind,
                   reference_acc_level,
                   reference_acc_addr,
                   reference_acc_wdata,
                   reference_acc_key,
                   reference_acc_root_op,
                   reference_acc_root_pos,
                   reference_acc_root_ptr}
                == {mutant_upd_req_ready,
                   mutant_upd_rsp_valid,
                   mutant_upd_rsp_tag,
                   mutant_upd_rsp_status,
                   mutant_update_responded,
                   mutant_engine_busy,
                   mutant_table_empty,
                   mutant_entry_count,
                   mutant_acc_valid,
                   mutant_acc_kind,
                   mutant_acc_level,
                   mutant_acc_addr,
                   mutant_acc_wdata,
                   mutant_acc_key,
                   mutant_acc_root_op,
                   mutant_acc_root_pos,
                   mutant_acc_root_ptr};

  always_ff @(posedge clk) begin
    if (started)
      assert (equal);
  end

endmodule
