module lookup_pipe
  import sheema_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  input  logic                    lk_req_valid,
  output logic                    lk_req_ready,
  input  logic [ADDR_W-1:0]       lk_req_addr,
  input  logic [TAG_W-1:0]        lk_req_tag,
  output logic                    lk_rsp_valid,
  input  logic                    lk_rsp_ready,
  output logic [TAG_W-1:0]        lk_rsp_tag,
  output logic                    lk_rsp_fault,
  output logic [NODE_W-1:0]       lk_rsp_node,
  output logic [ADDR_W-1:0]       lk_rsp_addr,
  output logic [PERM_W-1:0]       lk_rsp_perm,

  input  logic                    lookup_stop,
  output logic                    lookup_accepted,
  output logic                    lookup_faulted,

  input  logic                    slot_hold,
  output logic                    slot_free,
  input  logic                    eng_slot_mark,
  input  logic                    probe_inject,
  input  logic                    eng_root_sel,
  input  logic                    eng_l1_sel,
  input  logic                    eng_l2_sel,
  input  logic                    eng_l3_sel,
  input  logic                    eng_leaf_sel,
  output logic                    lookup_root_access,
  output logic                    lookup_l1_access,
  output logic                    lookup_l2_access,
  output logic                    lookup_l3_access,
  output logic                    lookup_leaf_access,

  input  logic [1:0]              acc_kind,
  input  logic [PTR_W-1:0]        acc_addr,
  input  logic [ROW_W-1:0]        acc_wdata,
  input  logic [KEY_W-1:0]        acc_key,
  input  logic [2:0]              acc_root_op,
  input  logic [ROOT_IDX_W:0]     acc_root_pos,
  input  logic [ROOT_PTR_W-1:0]   acc_root_ptr,

  output logic                    tap_root_empty,
  output logic [ROOT_COUNT_W-1:0] tap_root_count,
  output logic [ROOT_IDX_W-1:0]   tap_root_idx,
  output logic [KEY_W-1:0]        tap_root_sep_lo,
  output logic [KEY_W-1:0]        tap_root_sep_hi,
  output logic [ROOT_PTR_W-1:0]   tap_root_ptr_left,
  output logic [ROOT_PTR_W-1:0]   tap_root_ptr,
  output logic [ROOT_PTR_W-1:0]   tap_root_ptr_right,
  output logic [L1_ADDR_W-1:0]    tap_l1_addr,
  output logic [ROW_W-1:0]        tap_l1_row,
  output logic [IDX_W-1:0]        tap_l1_idx,
  output logic [L2_ADDR_W-1:0]    tap_l2_addr,
  output logic [ROW_W-1:0]        tap_l2_row,
  output logic [IDX_W-1:0]        tap_l2_idx,
  output logic [L3_ADDR_W-1:0]    tap_l3_addr,
  output logic [ROW_W-1:0]        tap_l3_row,
  output logic [IDX_W-1:0]        tap_l3_idx,
  output logic [LEAF_ADDR_W-1:0]  tap_leaf_addr,
  output logic [LEAF_W-1:0]       tap_leaf_entry
);

  localparam int RESPONSE_W = TAG_W + 1 + NODE_W + ADDR_W + PERM_W;
  localparam int OUTSTANDING_W = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int HALF_W = ROW_W / 2;
  localparam int LEAF_ROW_W = $clog2(LEAF_BANK_ROWS);
  localparam int BANK_W = LEAF_ADDR_W - LEAF_ROW_W;

  // node compare and child select
  function automatic logic [NODE_CHILDREN-1:0] child_select(input logic [ROW_W-1:0] row, input logic [KEY_W-1:0] key);
    logic [COUNT_W-1:0]   count;
    logic [NODE_KEYS-1:0] at_or_above;
    count = row[COUNT_LSB +: COUNT_W];
    for (int i = 0; i < NODE_KEYS; i++)
      at_or_above[i] = count > COUNT_W'(i + 1) && at_least(key, row[SEP_LSB + KEY_W * i +: KEY_W]);
    child_select[0] = !at_or_above[0];
    for (int j = 1; j < NODE_KEYS; j++)
      child_select[j] = at_or_above[j - 1] && !at_or_above[j];
    child_select[NODE_CHILDREN - 1] = at_or_above[NODE_KEYS - 1];
  endfunction

  function automatic logic [PTR_W-1:0] child_pointer(input logic [ROW_W-1:0] row, input logic [NODE_CHILDREN-1:0] select);
    child_pointer = '0;
    for (int j = 0; j < NODE_CHILDREN; j++)
      child_pointer = child_pointer | ({PTR_W{select[j]}} & row[PTR_LSB + PTR_W * j +: PTR_W]);
  endfunction

  function automatic logic [IDX_W-1:0] child_index(input logic [NODE_CHILDREN-1:0] select);
    child_index = '0;
    for (int j = 0; j < NODE_CHILDREN; j++)
      child_index = child_index | ({IDX_W{select[j]}} & IDX_W'(j));
  endfunction

  logic request_handshake;
  logic ready_q;
  logic head_valid;
  logic response_handshake;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic [OUTSTANDING_W-1:0] outstanding_next;
  logic [KEY_W-1:0]         request_key;

  logic                 stage0_lookup;
  logic                 stage0_probe;
  logic [KEY_W-1:0]     stage0_key;
  logic [OFFSET_W-1:0]  stage0_offset;
  logic [TAG_W-1:0]     stage0_tag;

  logic                 stage1_lookup;
  logic                 stage1_probe;
  logic                 stage1_empty;
  logic [KEY_W-1:0]     stage1_key;
  logic [OFFSET_W-1:0]  stage1_offset;
  logic [TAG_W-1:0]     stage1_tag;
  logic [L1_ADDR_W-1:0] stage1_l1_addr;

  logic                 stage2_lookup;
  logic                 stage2_probe;
  logic                 stage2_empty;
  logic [KEY_W-1:0]     stage2_key;
  logic [OFFSET_W-1:0]  stage2_offset;
  logic [TAG_W-1:0]     stage2_tag;
  logic [L1_ADDR_W-1:0] stage2_l1_addr;
  logic [ROW_W-1:0]     stage2_row;

  logic                 stage3_lookup;
  logic                 stage3_probe;
  logic                 stage3_empty;
  logic [KEY_W-1:0]     stage3_key;
  logic [OFFSET_W-1:0]  stage3_offset;
  logic [TAG_W-1:0]     stage3_tag;
  logic [L2_ADDR_W-1:0] stage3_l2_addr;

  logic                 stage4_lookup;
  logic                 stage4_probe;
  logic                 stage4_empty;
  logic [KEY_W-1:0]     stage4_key;
  logic [OFFSET_W-1:0]  stage4_offset;
  logic [TAG_W-1:0]     stage4_tag;
  logic [L2_ADDR_W-1:0] stage4_l2_addr;
  logic [ROW_W-1:0]     stage4_row;

  logic                 stage5_lookup;
  logic                 stage5_probe;
  logic                 stage5_empty;
  logic                 stage5_bank_a;
  logic                 stage5_bank_b;
  logic [KEY_W-1:0]     stage5_key;
  logic [OFFSET_W-1:0]  stage5_offset;
  logic [TAG_W-1:0]     stage5_tag;
  logic [L3_ADDR_W-1:0] stage5_l3_addr;

  logic                 stage6_lookup;
  logic                 stage6_probe;
  logic                 stage6_empty;
  logic                 stage6_bank_a;
  logic                 stage6_bank_b;
  logic [KEY_W-1:0]     stage6_key;
  logic [OFFSET_W-1:0]  stage6_offset;
  logic [TAG_W-1:0]     stage6_tag;
  logic [L3_ADDR_W-1:0] stage6_l3_addr;

  logic                 stage7_lookup;
  logic                 stage7_probe;
  logic                 stage7_empty;
  logic [KEY_W-1:0]     stage7_key;
  logic [OFFSET_W-1:0]  stage7_offset;
  logic [TAG_W-1:0]     stage7_tag;
  logic [L3_ADDR_W-1:0] stage7_l3_addr;
  logic [ROW_W-1:0]     stage7_row;

  logic                   stage8_lookup;
  logic                   stage8_probe;
  logic                   stage8_empty;
  logic [KEY_W-1:0]       stage8_key;
  logic [OFFSET_W-1:0]    stage8_offset;
  logic [TAG_W-1:0]       stage8_tag;
  logic [LEAF_ADDR_W-1:0] stage8_leaf_addr;
  logic [LEAF_BANKS-1:0]  stage8_leaf_bank;

  logic                   stage9_lookup;
  logic                   stage9_empty;
  logic [KEY_W-1:0]       stage9_key;
  logic [OFFSET_W-1:0]    stage9_offset;
  logic [TAG_W-1:0]       stage9_tag;
  logic [LEAF_ADDR_W-1:0] stage9_leaf_addr;
  logic [LEAF_BANKS-1:0]  stage9_bank;

  logic                   stage10_lookup;
  logic                   stage10_empty;
  logic [KEY_W-1:0]       stage10_key;
  logic [OFFSET_W-1:0]    stage10_offset;
  logic [TAG_W-1:0]       stage10_tag;
  logic [LEAF_ADDR_W-1:0] stage10_leaf_addr;
  logic [LEAF_W-1:0]      stage10_entry;

  logic                   stage11_lookup;
  logic [RESPONSE_W-1:0]  stage11_response;

  logic                    root_empty;
  logic [ROOT_PTR_W-1:0]   root_child;

  logic                    l1_enable;
  logic                    l1_write;
  logic [L1_ADDR_W-1:0]    l1_addr;
  logic [ROW_W-1:0]        l1_read;
  logic [NODE_CHILDREN-1:0] l1_select;

  logic                    l2_enable;
  logic                    l2_write;
  logic [L2_ADDR_W-1:0]    l2_addr;
  logic [HALF_W-1:0]       l2_read_0;
  logic [HALF_W-1:0]       l2_read_1;
  logic [NODE_CHILDREN-1:0] l2_select;
  logic [L3_ADDR_W-1:0]    l2_child;
  logic                    l2_forward;

  logic                    l3_write;
  logic [L3_ADDR_W-1:0]    l3_addr;
  logic                    l3_enable_a;
  logic                    l3_enable_b;
  logic [HALF_W-1:0]       l3_read_a0;
  logic [HALF_W-1:0]       l3_read_a1;
  logic [HALF_W-1:0]       l3_read_b0;
  logic [HALF_W-1:0]       l3_read_b1;
  logic [NODE_CHILDREN-1:0] l3_select;
  logic [LEAF_ADDR_W-1:0]  leaf_pointer;

  logic                    leaf_access;
  logic                    leaf_write;
  logic [LEAF_ADDR_W-1:0]  leaf_addr;
  logic [LEAF_BANKS-1:0]   leaf_enable;
  logic [LEAF_W-1:0]       leaf_read [LEAF_BANKS];
  logic [LEAF_W-1:0]       leaf_entry;

  logic                    check_fault;
  logic [NODE_W-1:0]       check_node;
  logic [ADDR_W-1:0]       check_addr;
  logic [PERM_W-1:0]       check_perm;
  logic [RESPONSE_W-1:0]   head_response;

  // credits
  // Every lookup in flight holds a credit from its request handshake on, so an entry is always free for it
  // at the end of the pipeline.
  // The port handshakes are masked by the synchronized reset, so that nothing is taken or offered in the first
  // cycle of a reset, before the registers have cleared.
  assign lk_req_ready = ready_q && !reset;
  assign lk_rsp_valid = head_valid && !reset;

  assign request_handshake = lk_req_valid && lk_req_ready;
  assign response_handshake = lk_rsp_valid && lk_rsp_ready;

  // A probe takes only a slot in which lk_req_ready is low, so that the root key select below can follow that
  // register instead of the handshake, which arrives late from the port.
  assign slot_free = acc_kind == ACC_PROBE ? !ready_q : !request_handshake;

  always_comb begin
    outstanding_next = outstanding;
    if (request_handshake && !response_handshake)
      outstanding_next = outstanding + 1'b1;
    else if (response_handshake && !request_handshake)
      outstanding_next = outstanding - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      ready_q <= 1'b0;
      lookup_accepted <= 1'b0;
      lookup_faulted <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready_q <= outstanding_next < OUTSTANDING_W'(RSP_QUEUE_DEPTH) && !slot_hold && !lookup_stop;
      lookup_accepted <= request_handshake;
      lookup_faulted <= response_handshake && lk_rsp_fault;
    end
  end

  // request register
  assign request_key = ready_q ? lk_req_addr[ADDR_W-1 -: KEY_W] : acc_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_lookup <= 1'b0;
      stage0_probe <= 1'b0;
    end else begin
      stage0_lookup <= request_handshake;
      stage0_probe <= probe_inject;
    end
  end

  always_ff @(posedge clk) begin
    stage0_key <= request_key;
    stage0_offset <= lk_req_addr[OFFSET_W-1:0];
    stage0_tag <= lk_req_tag;
  end

  // root compare in the request cycle, child select and L1 address
  root_node root (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .key(stage0_key),
    .empty(root_empty),
    .count(tap_root_count),
    .index(tap_root_idx),
    .child(root_child),
    .tap_child(tap_root_ptr),
    .separator_below(tap_root_sep_lo),
    .separator_above(tap_root_sep_hi),
    .child_left(tap_root_ptr_left),
    .child_right(tap_root_ptr_right),
    .write(eng_root_sel),
    .write_op(acc_root_op),
    .write_position(acc_root_pos),
    .write_child(acc_root_ptr),
    .write_key(acc_key)
  );

  assign tap_root_empty = root_empty;

  assign lookup_root_access = stage0_lookup || stage0_probe;
  assign lookup_l1_access = lookup_root_access && !root_empty;
  assign l1_enable = eng_l1_sel || lookup_l1_access;
  assign l1_write = eng_l1_sel && acc_kind == ACC_WRITE;
  assign l1_addr = eng_l1_sel ? acc_addr[L1_ADDR_W-1:0] : root_child;

  sram_64x256 l1_ram (
    .clk(clk),
    .test_enable(test_enable),
    .enable(l1_enable),
    .write(l1_write),
    .addr(l1_addr),
    .write_data(acc_wdata),
    .read_data(l1_read)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_lookup <= 1'b0;
      stage1_probe <= 1'b0;
    end else begin
      stage1_lookup <= stage0_lookup;
      stage1_probe <= stage0_probe;
    end
  end

  always_ff @(posedge clk) begin
    stage1_empty <= root_empty;
    stage1_key <= stage0_key;
    stage1_offset <= stage0_offset;
    stage1_tag <= stage0_tag;
    stage1_l1_addr <= l1_addr;
  end

  // L1 row register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_lookup <= 1'b0;
      stage2_probe <= 1'b0;
    end else begin
      stage2_lookup <= stage1_lookup;
      stage2_probe <= stage1_probe;
    end
  end

  always_ff @(posedge clk) begin
    stage2_empty <= stage1_empty;
    stage2_key <= stage1_key;
    stage2_offset <= stage1_offset;
    stage2_tag <= stage1_tag;
    stage2_l1_addr <= stage1_l1_addr;
    stage2_row <= l1_read;
  end

  // L1 compare and L2 address
  assign l1_select = child_select(stage2_row, stage2_key);
  assign tap_l1_addr = stage2_l1_addr;
  assign tap_l1_row = stage2_row;
  assign tap_l1_idx = child_index(l1_select);

  assign lookup_l2_access = (stage2_lookup || stage2_probe) && !stage2_empty;
  assign l2_enable = eng_l2_sel || lookup_l2_access;
  assign l2_write = eng_l2_sel && acc_kind == ACC_WRITE;
  assign l2_addr = eng_l2_sel ? acc_addr[L2_ADDR_W-1:0] : L2_ADDR_W'(child_pointer(stage2_row, l1_select));

  sram_256x128 l2_ram_0 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(l2_enable),
    .write(l2_write),
    .addr(l2_addr),
    .write_data(acc_wdata[HALF_W-1:0]),
    .read_data(l2_read_0)
  );

  sram_256x128 l2_ram_1 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(l2_enable),
    .write(l2_write),
    .addr(l2_addr),
    .write_data(acc_wdata[ROW_W-1:HALF_W]),
    .read_data(l2_read_1)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_lookup <= 1'b0;
      stage3_probe <= 1'b0;
    end else begin
      stage3_lookup <= stage2_lookup;
      stage3_probe <= stage2_probe;
    end
  end

  always_ff @(posedge clk) begin
    stage3_empty <= stage2_empty;
    stage3_key <= stage2_key;
    stage3_offset <= stage2_offset;
    stage3_tag <= stage2_tag;
    stage3_l2_addr <= l2_addr;
  end

  // L2 row register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_lookup <= 1'b0;
      stage4_probe <= 1'b0;
    end else begin
      stage4_lookup <= stage3_lookup;
      stage4_probe <= stage3_probe;
    end
  end

  always_ff @(posedge clk) begin
    stage4_empty <= stage3_empty;
    stage4_key <= stage3_key;
    stage4_offset <= stage3_offset;
    stage4_tag <= stage3_tag;
    stage4_l2_addr <= stage3_l2_addr;
    stage4_row <= {l2_read_1, l2_read_0};
  end

  // L2 compare into the L3 transport register
  assign l2_select = child_select(stage4_row, stage4_key);
  assign tap_l2_addr = stage4_l2_addr;
  assign tap_l2_row = stage4_row;
  assign tap_l2_idx = child_index(l2_select);

  assign l2_child = L3_ADDR_W'(child_pointer(stage4_row, l2_select));
  assign l2_forward = (stage4_lookup || stage4_probe) && !stage4_empty;

  // The transport register is placed beside the L3 macros and drives them one edge later. Its bank selects are
  // low in an empty slot, which leaves that slot's L3 cycle to the engine.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_lookup <= 1'b0;
      stage5_probe <= 1'b0;
      stage5_bank_a <= 1'b0;
      stage5_bank_b <= 1'b0;
    end else begin
      stage5_lookup <= stage4_lookup;
      stage5_probe <= stage4_probe;
      stage5_bank_a <= l2_forward && !l2_child[L3_ADDR_W-1];
      stage5_bank_b <= l2_forward && l2_child[L3_ADDR_W-1];
    end
  end

  always_ff @(posedge clk) begin
    stage5_empty <= stage4_empty;
    stage5_key <= stage4_key;
    stage5_offset <= stage4_offset;
    stage5_tag <= stage4_tag;
    stage5_l3_addr <= l2_child;
  end

  // L3 address and bank enables
  assign lookup_l3_access = (stage5_lookup || stage5_probe) && !stage5_empty;
  assign l3_write = eng_l3_sel && acc_kind == ACC_WRITE;
  assign l3_addr = eng_l3_sel ? acc_addr[L3_ADDR_W-1:0] : stage5_l3_addr;
  assign l3_enable_a = (eng_l3_sel && !acc_addr[L3_ADDR_W-1]) || stage5_bank_a;
  assign l3_enable_b = (eng_l3_sel && acc_addr[L3_ADDR_W-1]) || stage5_bank_b;

  sram_256x128 l3_ram_a0 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(l3_enable_a),
    .write(l3_write),
    .addr(l3_addr[L3_ADDR_W-2:0]),
    .write_data(acc_wdata[HALF_W-1:0]),
    .read_data(l3_read_a0)
  );

  sram_256x128 l3_ram_a1 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(l3_enable_a),
    .write(l3_write),
    .addr(l3_addr[L3_ADDR_W-2:0]),
    .write_data(acc_wdata[ROW_W-1:HALF_W]),
    .read_data(l3_read_a1)
  );

  sram_256x128 l3_ram_b0 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(l3_enable_b),
    .write(l3_write),
    .addr(l3_addr[L3_ADDR_W-2:0]),
    .write_data(acc_wdata[HALF_W-1:0]),
    .read_data(l3_read_b0)
  );

  sram_256x128 l3_ram_b1 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(l3_enable_b),
    .write(l3_write),
    .addr(l3_addr[L3_ADDR_W-2:0]),
    .write_data(acc_wdata[ROW_W-1:HALF_W]),
    .read_data(l3_read_b1)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_lookup <= 1'b0;
      stage6_probe <= 1'b0;
      stage6_bank_a <= 1'b0;
      stage6_bank_b <= 1'b0;
    end else begin
      stage6_lookup <= stage5_lookup;
      stage6_probe <= stage5_probe;
      stage6_bank_a <= l3_enable_a;
      stage6_bank_b <= l3_enable_b;
    end
  end

  always_ff @(posedge clk) begin
    stage6_empty <= stage5_empty;
    stage6_key <= stage5_key;
    stage6_offset <= stage5_offset;
    stage6_tag <= stage5_tag;
    stage6_l3_addr <= l3_addr;
  end

  // L3 row register behind the bank select
  always_ff @(posedge clk) begin
    if (reset) begin
      stage7_lookup <= 1'b0;
      stage7_probe <= 1'b0;
    end else begin
      stage7_lookup <= stage6_lookup;
      stage7_probe <= stage6_probe;
    end
  end

  always_ff @(posedge clk) begin
    stage7_empty <= stage6_empty;
    stage7_key <= stage6_key;
    stage7_offset <= stage6_offset;
    stage7_tag <= stage6_tag;
    stage7_l3_addr <= stage6_l3_addr;
    stage7_row <= ({ROW_W{stage6_bank_a}} & {l3_read_a1, l3_read_a0}) | ({ROW_W{stage6_bank_b}} & {l3_read_b1, l3_read_b0});
  end

  // L3 compare into the leaf pointer register
  assign l3_select = child_select(stage7_row, stage7_key);
  assign tap_l3_addr = stage7_l3_addr;
  assign tap_l3_row = stage7_row;
  assign tap_l3_idx = child_index(l3_select);

  // A slot without a lookup or probe takes the engine's leaf address into the pointer register, so that no
  // select stands between the register and the twelve banks. The engine holds acc_addr for the whole access.
  assign leaf_pointer = (stage7_lookup || stage7_probe) ? child_pointer(stage7_row, l3_select) : acc_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage8_lookup <= 1'b0;
      stage8_probe <= 1'b0;
    end else begin
      stage8_lookup <= stage7_lookup;
      stage8_probe <= stage7_probe;
    end
  end

  always_ff @(posedge clk) begin
    stage8_empty <= stage7_empty;
    stage8_key <= stage7_key;
    stage8_offset <= stage7_offset;
    stage8_tag <= stage7_tag;
    stage8_leaf_addr <= leaf_pointer;
    for (int k = 0; k < LEAF_BANKS; k++)
      stage8_leaf_bank[k] <= leaf_pointer[LEAF_ADDR_W-1 -: BANK_W] == BANK_W'(k);
  end

  // leaf address and bank enables
  assign lookup_leaf_access = (stage8_lookup || stage8_probe) && !stage8_empty;
  assign leaf_access = eng_leaf_sel || lookup_leaf_access;
  assign leaf_write = eng_leaf_sel && acc_kind == ACC_WRITE;
  assign leaf_addr = stage8_leaf_addr;
  assign leaf_enable = {LEAF_BANKS{leaf_access}} & stage8_leaf_bank;

  sram_256x128 leaf_ram_0 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[0]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[0])
  );

  sram_256x128 leaf_ram_1 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[1]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[1])
  );

  sram_256x128 leaf_ram_2 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[2]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[2])
  );

  sram_256x128 leaf_ram_3 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[3]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[3])
  );

  sram_256x128 leaf_ram_4 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[4]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[4])
  );

  sram_256x128 leaf_ram_5 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[5]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[5])
  );

  sram_256x128 leaf_ram_6 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[6]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[6])
  );

  sram_256x128 leaf_ram_7 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[7]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[7])
  );

  sram_256x128 leaf_ram_8 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[8]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[8])
  );

  sram_256x128 leaf_ram_9 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[9]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[9])
  );

  sram_256x128 leaf_ram_10 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[10]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[10])
  );

  sram_256x128 leaf_ram_11 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(leaf_enable[11]),
    .write(leaf_write),
    .addr(leaf_addr[LEAF_ROW_W-1:0]),
    .write_data(acc_wdata[LEAF_W-1:0]),
    .read_data(leaf_read[11])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage9_lookup <= 1'b0;
      stage9_bank <= '0;
    end else begin
      stage9_lookup <= stage8_lookup;
      stage9_bank <= leaf_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage9_empty <= stage8_empty;
    stage9_key <= stage8_key;
    stage9_offset <= stage8_offset;
    stage9_tag <= stage8_tag;
    stage9_leaf_addr <= leaf_addr;
  end

  // leaf entry register behind the bank mux
  always_comb begin
    leaf_entry = '0;
    for (int k = 0; k < LEAF_BANKS; k++)
      leaf_entry = leaf_entry | ({LEAF_W{stage9_bank[k]}} & leaf_read[k]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage10_lookup <= 1'b0;
    else
      stage10_lookup <= stage9_lookup;
  end

  always_ff @(posedge clk) begin
    stage10_empty <= stage9_empty;
    stage10_key <= stage9_key;
    stage10_offset <= stage9_offset;
    stage10_tag <= stage9_tag;
    stage10_leaf_addr <= stage9_leaf_addr;
    stage10_entry <= leaf_entry;
  end

  assign tap_leaf_addr = stage10_leaf_addr;
  assign tap_leaf_entry = stage10_entry;

  // bound check and result register
  leaf_check check (
    .key(stage10_key),
    .offset(stage10_offset),
    .entry(stage10_entry[ENTRY_USED_W-1:0]),
    .empty(stage10_empty),
    .fault(check_fault),
    .node(check_node),
    .addr(check_addr),
    .perm(check_perm)
  );

  always_ff @(posedge clk) begin
    if (reset)
      stage11_lookup <= 1'b0;
    else
      stage11_lookup <= stage10_lookup;
  end

  always_ff @(posedge clk) begin
    stage11_response <= {stage10_tag, check_fault, check_node, check_addr, check_perm};
  end

  // response queue
  rsp_queue #(
    .WIDTH(RESPONSE_W)
  ) queue (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(stage11_lookup),
    .push_data(stage11_response),
    .head_valid(head_valid),
    .head_data(head_response),
    .pop(lk_rsp_ready)
  );

  assign {lk_rsp_tag, lk_rsp_fault, lk_rsp_node, lk_rsp_addr, lk_rsp_perm} = head_response;

  // engine slot is empty
  assert property (@(posedge clk) disable iff (reset) !(eng_slot_mark && request_handshake));

endmodule
