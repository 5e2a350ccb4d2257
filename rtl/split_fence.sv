module split_fence
  import sheema_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       acc_valid,
  input  logic [1:0] acc_kind,
  input  logic [2:0] acc_level,
  output logic       acc_done,

  output logic       slot_hold,
  input  logic       slot_free,
  output logic       eng_slot_mark,
  output logic       probe_inject,
  output logic       eng_root_sel,
  output logic       eng_l1_sel,
  output logic       eng_l2_sel,
  output logic       eng_l3_sel,
  output logic       eng_leaf_sel,
  output logic       cap_root,
  output logic       cap_l1,
  output logic       cap_l2,
  output logic       cap_l3,
  output logic       cap_leaf,

  input  logic       lookup_root_access,
  input  logic       lookup_l1_access,
  input  logic       lookup_l2_access,
  input  logic       lookup_l3_access,
  input  logic       lookup_leaf_access
);

  localparam int STAGE_W = $clog2(EDGE_QUEUE + 1);

  // cycles after the engine slot's request edge
  localparam logic [STAGE_W-1:0] ROOT_STAGE = STAGE_W'(EDGE_L1 - 1);
  localparam logic [STAGE_W-1:0] L1_STAGE = STAGE_W'(EDGE_L1 - 1);
  localparam logic [STAGE_W-1:0] L2_STAGE = STAGE_W'(EDGE_L2 - 1);
  localparam logic [STAGE_W-1:0] L3_STAGE = STAGE_W'(EDGE_L3 - 1);
  localparam logic [STAGE_W-1:0] LEAF_STAGE = STAGE_W'(EDGE_LEAF - 1);
  localparam logic [STAGE_W-1:0] ROOT_TAP_STAGE = STAGE_W'(EDGE_L1);
  localparam logic [STAGE_W-1:0] L1_TAP_STAGE = STAGE_W'(EDGE_L1ROW);
  localparam logic [STAGE_W-1:0] L2_TAP_STAGE = STAGE_W'(EDGE_L2ROW);
  localparam logic [STAGE_W-1:0] L3_TAP_STAGE = STAGE_W'(EDGE_L3ROW);
  localparam logic [STAGE_W-1:0] LEAF_TAP_STAGE = STAGE_W'(EDGE_LEAFROW);

  logic               in_flight;
  logic [STAGE_W-1:0] stage;
  logic               waiting;
  logic               take;
  logic               probe;
  logic               row_access;
  logic [STAGE_W-1:0] access_stage;
  logic [STAGE_W-1:0] tap_stage;
  logic [STAGE_W-1:0] done_stage;

  // slot request
  assign waiting = acc_valid && !in_flight && !reset;
  assign take = waiting && slot_free;
  assign slot_hold = waiting && !slot_free;
  assign eng_slot_mark = take;
  assign probe_inject = take && acc_kind == ACC_PROBE;

  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= 1'b0;
    else if (take)
      in_flight <= 1'b1;
    else if (acc_done)
      in_flight <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take)
      stage <= '0;
    else if (in_flight)
      stage <= stage + 1'b1;
  end

  // schedule of the access
  assign probe = acc_kind == ACC_PROBE;
  assign row_access = acc_kind == ACC_READ || acc_kind == ACC_WRITE;

  always_comb begin
    case (acc_level)
      LVL_L1: begin
        access_stage = L1_STAGE;
        tap_stage = L1_TAP_STAGE;
      end
      LVL_L2: begin
        access_stage = L2_STAGE;
        tap_stage = L2_TAP_STAGE;
      end
      LVL_L3: begin
        access_stage = L3_STAGE;
        tap_stage = L3_TAP_STAGE;
      end
      LVL_LEAF: begin
        access_stage = LEAF_STAGE;
        tap_stage = LEAF_TAP_STAGE;
      end
      default: begin
        access_stage = ROOT_STAGE;
        tap_stage = ROOT_STAGE;
      end
    endcase
  end

  always_comb begin
    case (acc_kind)
      ACC_PROBE: done_stage = LEAF_TAP_STAGE;
      ACC_READ: done_stage = tap_stage;
      ACC_WRITE: done_stage = access_stage;
      default: done_stage = ROOT_STAGE;
    endcase
  end

  assign acc_done = in_flight && stage == done_stage;

  // level selects
  assign eng_root_sel = in_flight && acc_kind == ACC_ROOT && stage == ROOT_STAGE;
  assign eng_l1_sel = in_flight && row_access && acc_level == LVL_L1 && stage == L1_STAGE;
  assign eng_l2_sel = in_flight && row_access && acc_level == LVL_L2 && stage == L2_STAGE;
  assign eng_l3_sel = in_flight && row_access && acc_level == LVL_L3 && stage == L3_STAGE;
  assign eng_leaf_sel = in_flight && row_access && acc_level == LVL_LEAF && stage == LEAF_STAGE;

  // probe captures
  assign cap_root = in_flight && probe && stage == ROOT_TAP_STAGE;
  assign cap_l1 = in_flight && probe && stage == L1_TAP_STAGE;
  assign cap_l2 = in_flight && probe && stage == L2_TAP_STAGE;
  assign cap_l3 = in_flight && probe && stage == L3_TAP_STAGE;
  assign cap_leaf = in_flight && probe && stage == LEAF_TAP_STAGE;

  // engine accesses stay in their slot's cycle
  assert property (@(posedge clk) disable iff (reset) !(eng_root_sel && lookup_root_access));
  assert property (@(posedge clk) disable iff (reset) !(eng_l1_sel && lookup_l1_access));
  assert property (@(posedge clk) disable iff (reset) !(eng_l2_sel && lookup_l2_access));
  assert property (@(posedge clk) disable iff (reset) !(eng_l3_sel && lookup_l3_access));
  assert property (@(posedge clk) disable iff (reset) !(eng_leaf_sel && lookup_leaf_access));

  // access held until done
  assert property (@(posedge clk) disable iff (reset)
    !$past(acc_valid && !acc_done && !reset) || (acc_valid && acc_kind == $past(acc_kind) && acc_level == $past(acc_level)));

  // one access in flight
  assert property (@(posedge clk) disable iff (reset) !in_flight || acc_valid);

endmodule
