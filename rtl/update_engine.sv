module update_engine
  import sheema_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    upd_req_valid,
  output logic                    upd_req_ready,
  input  logic [CMD_W-1:0]        upd_req_data,
  output logic                    upd_rsp_valid,
  input  logic                    upd_rsp_ready,
  output logic [TAG_W-1:0]        upd_rsp_tag,
  output logic [STATUS_W-1:0]     upd_rsp_status,

  input  logic                    update_stop,
  output logic                    update_responded,
  output logic                    engine_busy,
  output logic                    table_empty,
  output logic [LEAF_ADDR_W:0]    entry_count,

  output logic                    acc_valid,
  output logic [1:0]              acc_kind,
  output logic [2:0]              acc_level,
  output logic [PTR_W-1:0]        acc_addr,
  output logic [ROW_W-1:0]        acc_wdata,
  output logic [KEY_W-1:0]        acc_key,
  output logic [2:0]              acc_root_op,
  output logic [ROOT_IDX_W:0]     acc_root_pos,
  output logic [ROOT_PTR_W-1:0]   acc_root_ptr,
  input  logic                    acc_done,

  input  logic                    cap_root,
  input  logic                    cap_l1,
  input  logic                    cap_l2,
  input  logic                    cap_l3,
  input  logic                    cap_leaf,

  // the engine keeps its own root count, and the root pointer also arrives as tap_l1_addr
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    tap_root_empty,
  input  logic [ROOT_COUNT_W-1:0] tap_root_count,
  input  logic [ROOT_PTR_W-1:0]   tap_root_ptr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ROOT_IDX_W-1:0]   tap_root_idx,
  input  logic [KEY_W-1:0]        tap_root_sep_lo,
  input  logic [KEY_W-1:0]        tap_root_sep_hi,
  input  logic [ROOT_PTR_W-1:0]   tap_root_ptr_left,
  input  logic [ROOT_PTR_W-1:0]   tap_root_ptr_right,
  // row bits above the child count are always zero and are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [L1_ADDR_W-1:0]    tap_l1_addr,
  input  logic [ROW_W-1:0]        tap_l1_row,
  input  logic [IDX_W-1:0]        tap_l1_idx,
  input  logic [L2_ADDR_W-1:0]    tap_l2_addr,
  input  logic [ROW_W-1:0]        tap_l2_row,
  input  logic [IDX_W-1:0]        tap_l2_idx,
  input  logic [L3_ADDR_W-1:0]    tap_l3_addr,
  input  logic [ROW_W-1:0]        tap_l3_row,
  input  logic [IDX_W-1:0]        tap_l3_idx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LEAF_ADDR_W-1:0]  tap_leaf_addr,
  // of a probed entry only base and limit are needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LEAF_W-1:0]       tap_leaf_entry
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int NODE_BITS = COUNT_LSB + COUNT_W;
  localparam int LINK_W = LINK_VALID_BIT + 1;

  localparam logic [1:0] MODE_COPY = 2'd0;
  localparam logic [1:0] MODE_INSERT = 2'd1;
  localparam logic [1:0] MODE_REMOVE = 2'd2;

  localparam logic [IDX_W-1:0] LAST_SLOT = IDX_W'(NODE_CHILDREN - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(NODE_CHILDREN);
  localparam logic [ROOT_COUNT_W-1:0] ROOT_FULL = ROOT_COUNT_W'(ROOT_CHILDREN);

  typedef enum logic [5:0] {
    S_IDLE,
    S_DECODE,
    S_ACCESS,
    S_PASS_FETCH,
    S_PASS_STORE,
    S_CLEAR,
    S_PROBED,
    S_NEXT_BASE,
    S_INSERT_CHECK,
    S_ALLOC,
    S_ALLOC_TAKE,
    S_WRITE_LEAF,
    S_FIRST_ROW,
    S_SPLIT,
    S_SPLIT_WRITE,
    S_PARENT,
    S_PARENT_WRITE,
    S_REWRITE,
    S_REWRITE_WRITE,
    S_INSERT_DONE,
    S_MODIFY,
    S_DELETE,
    S_REMOVE_STEP,
    S_PARTNER,
    S_REMOVED,
    S_MERGE_CHECK,
    S_MERGE_LEFT,
    S_MERGE_LEFT_COPY,
    S_MERGE_WRITE,
    S_MERGE_UP,
    S_REMOVE_WRITE,
    S_RAISE,
    S_RAISE_COPY,
    S_RAISE_WRITE,
    S_FREE,
    S_FREE_TAKE,
    S_DELETE_DONE,
    S_DONE
  } state_t;

  typedef struct packed {
    logic [1:0]            kind;
    logic [2:0]            level;
    logic [PTR_W-1:0]      addr;
    logic [KEY_W-1:0]      key;
    logic [2:0]            root_op;
    logic [ROOT_IDX_W:0]   root_pos;
    logic [ROOT_PTR_W-1:0] root_ptr;
  } access_t;

  // one element is a child pointer with the separator to its left
  typedef struct packed {
    logic [2:0]       level;
    logic             from_out;
    logic [1:0]       mode;
    logic [IDX_W-1:0] position;
    logic [IDX_W-1:0] index;
    logic [IDX_W-1:0] last;
    logic [IDX_W-1:0] slot;
    logic             downward;
    logic             sep_override;
    logic [IDX_W-1:0] sep_override_at;
    logic             capture;
  } pass_t;

  // access requests
  function automatic access_t probe_access(input logic [KEY_W-1:0] key);
    probe_access = '0;
    probe_access.kind = ACC_PROBE;
    probe_access.key = key;
  endfunction

  function automatic access_t row_access(input logic [1:0] kind, input logic [2:0] level,
                                         input logic [PTR_W-1:0] addr);
    row_access = '0;
    row_access.kind = kind;
    row_access.level = level;
    row_access.addr = addr;
  endfunction

  function automatic access_t root_access(input logic [2:0] op, input logic [ROOT_IDX_W:0] pos,
                                          input logic [KEY_W-1:0] key, input logic [ROOT_PTR_W-1:0] ptr);
    root_access = '0;
    root_access.kind = ACC_ROOT;
    root_access.level = LVL_ROOT;
    root_access.root_op = op;
    root_access.root_pos = pos;
    root_access.key = key;
    root_access.root_ptr = ptr;
  endfunction

  // element passes
  function automatic pass_t insert_pass(input logic [2:0] level, input logic [IDX_W-1:0] position,
                                        input logic [IDX_W-1:0] first, input logic [IDX_W-1:0] last,
                                        input logic capture);
    insert_pass = '0;
    insert_pass.level = level;
    insert_pass.mode = MODE_INSERT;
    insert_pass.position = position;
    insert_pass.index = first;
    insert_pass.last = last;
    insert_pass.capture = capture;
  endfunction

  function automatic pass_t remove_pass(input logic [2:0] level, input logic [IDX_W-1:0] position,
                                        input logic [IDX_W-1:0] last, input logic [IDX_W-1:0] slot,
                                        input logic override_sep_first);
    remove_pass = '0;
    remove_pass.level = level;
    remove_pass.mode = MODE_REMOVE;
    remove_pass.position = position;
    remove_pass.last = last;
    remove_pass.slot = slot;
    remove_pass.sep_override = override_sep_first;
  endfunction

  function automatic pass_t copy_pass(input logic [2:0] level, input logic [IDX_W-1:0] last,
                                      input logic [IDX_W-1:0] slot, input logic override_sep,
                                      input logic [IDX_W-1:0] override_at);
    copy_pass = '0;
    copy_pass.level = level;
    copy_pass.mode = MODE_COPY;
    copy_pass.last = last;
    copy_pass.slot = slot;
    copy_pass.sep_override = override_sep;
    copy_pass.sep_override_at = override_at;
  endfunction

  function automatic pass_t shift_pass(input logic [IDX_W-1:0] first, input logic [IDX_W-1:0] slot);
    shift_pass = '0;
    shift_pass.from_out = 1'b1;
    shift_pass.mode = MODE_COPY;
    shift_pass.index = first;
    shift_pass.slot = slot;
    shift_pass.downward = 1'b1;
    shift_pass.sep_override = 1'b1;
  endfunction

  function automatic pass_t pick_pass(input logic [2:0] level, input logic [IDX_W-1:0] index);
    pick_pass = '0;
    pick_pass.level = level;
    pick_pass.mode = MODE_COPY;
    pick_pass.index = index;
  endfunction

  // fixed rows
  function automatic logic [ROW_W-1:0] single_row(input logic [PTR_W-1:0] child);
    single_row = '0;
    single_row[PTR_LSB +: PTR_W] = child;
    single_row[COUNT_LSB +: COUNT_W] = COUNT_W'(1);
  endfunction

  function automatic logic [ROW_W-1:0] link_row(input logic valid, input logic [PTR_W-1:0] head);
    link_row = '0;
    link_row[PTR_W-1:0] = head;
    link_row[LINK_VALID_BIT] = valid;
  endfunction

  function automatic logic [3:0] level_bit(input logic [2:0] level);
    level_bit = 4'b0001 << (LVL_LEAF - level);
  endfunction

  state_t  state;
  state_t  access_return;
  state_t  pass_return;
  access_t access;
  pass_t   pass;

  // command and response
  logic                  req_ready;
  logic [OPCODE_W-1:0]   cmd_op;
  logic [KEY_W-1:0]      cmd_base;
  logic [KEY_W-1:0]      cmd_limit;
  logic [KEY_W-1:0]      cmd_remote_base;
  logic [NODE_W-1:0]     cmd_node;
  logic [PERM_W-1:0]     cmd_perm;
  logic [TAG_W-1:0]      cmd_tag;
  logic                  rsp_valid;
  logic [STATUS_W-1:0]   rsp_status;
  logic                  responded;
  logic [ROOT_COUNT_W-1:0] root_count;
  logic [LEAF_ADDR_W:0]  entries;

  // probe path
  logic [ROOT_IDX_W-1:0] root_idx;
  logic [KEY_W-1:0]      root_sep_lo;
  logic [KEY_W-1:0]      root_sep_hi;
  logic [ROOT_PTR_W-1:0] root_ptr_left;
  logic [ROOT_PTR_W-1:0] root_ptr_right;
  logic [NODE_BITS-1:0]  row_l1;
  logic [NODE_BITS-1:0]  row_l2;
  logic [NODE_BITS-1:0]  row_l3;
  logic [L1_ADDR_W-1:0]  addr_l1;
  logic [L2_ADDR_W-1:0]  addr_l2;
  logic [L3_ADDR_W-1:0]  addr_l3;
  logic [IDX_W-1:0]      idx_l1;
  logic [IDX_W-1:0]      idx_l2;
  logic [IDX_W-1:0]      idx_l3;
  logic [LEAF_ADDR_W-1:0] leaf_addr;
  logic [KEY_W-1:0]      leaf_base;
  logic [KEY_W-1:0]      leaf_limit;

  // insert plan
  logic                  predecessor;
  logic                  next_valid;
  logic                  first_insert;
  logic [IDX_W-1:0]      insert_pos_l3;
  logic                  split_l1;
  logic                  split_l2;
  logic                  split_l3;
  logic                  single_l1;
  logic                  single_l2;
  logic                  single_l3;
  logic [3:0]            alloc_mask;
  logic [LEAF_ADDR_W-1:0] new_leaf;
  logic [L3_ADDR_W-1:0]  new_l3;
  logic [L2_ADDR_W-1:0]  new_l2;
  logic [L1_ADDR_W-1:0]  new_l1;
  logic [KEY_W-1:0]      sep_up_l3;
  logic [KEY_W-1:0]      sep_up_l2;
  logic [KEY_W-1:0]      sep_up_l1;

  // removal state
  logic [2:0]            work_level;
  logic [ROOT_IDX_W-1:0] del_index;
  logic                  del_raise;
  logic [KEY_W-1:0]      del_value;
  logic                  partner_left;
  logic [PTR_W-1:0]      partner_addr;
  logic [COUNT_W-1:0]    kept_count;
  logic                  partner_valid;
  logic [3:0]            free_mask;

  // row builder
  logic [ROW_W-1:0]      out_row;
  logic [PTR_W-1:0]      elem_ptr;
  logic [KEY_W-1:0]      elem_sep;
  logic [KEY_W-1:0]      held_sep;
  logic [LINK_W-1:0]     link;

  // the synchronous reset clears these registers one edge late, so gate them in its first cycle
  assign upd_req_ready = req_ready && !reset;
  assign upd_rsp_valid = rsp_valid && !reset;

  // response and status
  assign upd_rsp_tag = cmd_tag;
  assign upd_rsp_status = rsp_status;
  assign update_responded = responded;
  assign engine_busy = state != S_IDLE;
  assign table_empty = root_count == '0;
  assign entry_count = entries;

  // fence access
  assign acc_kind = access.kind;
  assign acc_level = access.level;
  assign acc_addr = access.addr;
  assign acc_key = access.key;
  assign acc_root_op = access.root_op;
  assign acc_root_pos = access.root_pos;
  assign acc_root_ptr = access.root_ptr;
  assign acc_wdata = out_row;

  // node views
  logic [COUNT_W-1:0] count_l1;
  logic [COUNT_W-1:0] count_l2;
  logic [COUNT_W-1:0] count_l3;

  assign count_l1 = row_l1[COUNT_LSB +: COUNT_W];
  assign count_l2 = row_l2[COUNT_LSB +: COUNT_W];
  assign count_l3 = row_l3[COUNT_LSB +: COUNT_W];

  logic [COUNT_W-1:0]      level_count;
  logic [PTR_W-1:0]        level_addr;
  logic [IDX_W-1:0]        level_idx;
  logic [IDX_W-1:0]        level_position;
  logic [PTR_W-1:0]        level_new_row;
  logic [PTR_W-1:0]        level_child_ptr;
  logic [KEY_W-1:0]        level_child_sep;
  logic                    level_split;
  logic                    level_single;
  logic [ROOT_IDX_W-1:0]   parent_index;
  logic [ROOT_COUNT_W-1:0] parent_count;
  logic [KEY_W-1:0]        parent_first_sep;

  always_comb begin
    level_count = '0;
    level_addr = '0;
    level_idx = '0;
    level_position = '0;
    level_new_row = '0;
    level_child_ptr = '0;
    level_child_sep = '0;
    level_split = 1'b0;
    level_single = 1'b0;
    parent_index = '0;
    parent_count = '0;
    parent_first_sep = '0;
    case (work_level)
      LVL_L1: begin
        level_count = count_l1;
        level_addr = PTR_W'(addr_l1);
        level_idx = idx_l1;
        level_position = idx_l1 + 1'b1;
        level_new_row = PTR_W'(new_l1);
        level_child_ptr = PTR_W'(new_l2);
        level_child_sep = sep_up_l2;
        level_split = split_l1;
        level_single = single_l1;
        parent_index = root_idx;
        parent_count = root_count;
        parent_first_sep = root_sep_hi;
      end
      LVL_L2: begin
        level_count = count_l2;
        level_addr = PTR_W'(addr_l2);
        level_idx = idx_l2;
        level_position = idx_l2 + 1'b1;
        level_new_row = PTR_W'(new_l2);
        level_child_ptr = PTR_W'(new_l3);
        level_child_sep = sep_up_l3;
        level_split = split_l2;
        level_single = single_l2;
        parent_index = ROOT_IDX_W'(idx_l1);
        parent_count = ROOT_COUNT_W'(count_l1);
        parent_first_sep = row_l1[SEP_LSB +: KEY_W];
      end
      LVL_L3: begin
        level_count = count_l3;
        level_addr = PTR_W'(addr_l3);
        level_idx = idx_l3;
        level_position = insert_pos_l3;
        level_new_row = PTR_W'(new_l3);
        level_child_ptr = new_leaf;
        level_child_sep = cmd_base;
        level_split = split_l3;
        level_single = single_l3;
        parent_index = ROOT_IDX_W'(idx_l2);
        parent_count = ROOT_COUNT_W'(count_l2);
        parent_first_sep = row_l2[SEP_LSB +: KEY_W];
      end
      default: begin
      end
    endcase
  end

  // element fetch
  logic [NODE_BITS-1:0] source_row;
  logic [IDX_W-1:0]     fetch_index;
  logic                 fetch_new;
  logic [PTR_W-1:0]     stored_ptr;
  logic [KEY_W-1:0]     stored_sep;
  logic [PTR_W-1:0]     fetch_ptr;
  logic [KEY_W-1:0]     fetch_sep;

  always_comb begin
    if (pass.from_out)
      source_row = out_row[NODE_BITS-1:0];
    else if (pass.level == LVL_L1)
      source_row = row_l1;
    else if (pass.level == LVL_L2)
      source_row = row_l2;
    else
      source_row = row_l3;
  end

  always_comb begin
    fetch_new = 1'b0;
    fetch_index = pass.index;
    if (pass.mode == MODE_INSERT && pass.index == pass.position)
      fetch_new = 1'b1;
    if (pass.mode == MODE_INSERT && pass.index > pass.position)
      fetch_index = pass.index - 1'b1;
    if (pass.mode == MODE_REMOVE && pass.index >= pass.position)
      fetch_index = pass.index + 1'b1;
  end

  // the row stores no separator left of element 0, so an insert in front of it takes the probed leaf's base
  always_comb begin
    stored_ptr = '0;
    stored_sep = leaf_base;
    for (int e = 0; e < NODE_CHILDREN; e++) begin
      if (fetch_index == IDX_W'(e))
        stored_ptr = source_row[PTR_LSB + PTR_W*e +: PTR_W];
    end
    for (int e = 1; e < NODE_CHILDREN; e++) begin
      if (fetch_index == IDX_W'(e))
        stored_sep = source_row[SEP_LSB + KEY_W*(e-1) +: KEY_W];
    end
  end

  always_comb begin
    fetch_ptr = fetch_new ? level_child_ptr : stored_ptr;
    fetch_sep = fetch_new ? level_child_sep : stored_sep;
    if (pass.sep_override && pass.index == pass.sep_override_at)
      fetch_sep = held_sep;
  end

  // next base above the probe key
  logic           has_next_l3;
  logic           has_next_l2;
  logic           has_next_l1;
  logic           has_next_root;
  logic [2:0]     next_level;
  logic [IDX_W-1:0] next_index;

  assign has_next_l3 = {1'b0, idx_l3} + 1'b1 < {1'b0, count_l3};
  assign has_next_l2 = {1'b0, idx_l2} + 1'b1 < {1'b0, count_l2};
  assign has_next_l1 = {1'b0, idx_l1} + 1'b1 < {1'b0, count_l1};
  assign has_next_root = {1'b0, root_idx} + 1'b1 < root_count;

  always_comb begin
    next_level = LVL_ROOT;
    next_index = '0;
    if (has_next_l3) begin
      next_level = LVL_L3;
      next_index = idx_l3 + 1'b1;
    end else if (has_next_l2) begin
      next_level = LVL_L2;
      next_index = idx_l2 + 1'b1;
    end else if (has_next_l1) begin
      next_level = LVL_L1;
      next_index = idx_l1 + 1'b1;
    end
  end

  // insert capacity
  logic need_l3;
  logic need_l2;
  logic need_l1;
  logic rightmost_l1;
  logic rightmost_l2;
  logic rightmost_l3;
  logic overlap;
  logic lacking;
  logic first_available;

  assign need_l3 = count_l3 == FULL_COUNT;
  assign need_l2 = need_l3 && count_l2 == FULL_COUNT;
  assign need_l1 = need_l2 && count_l1 == FULL_COUNT;
  assign rightmost_l1 = {1'b0, root_idx} + 1'b1 == root_count;
  assign rightmost_l2 = rightmost_l1 && idx_l1 + 1'b1 == count_l1;
  assign rightmost_l3 = rightmost_l2 && idx_l2 + 1'b1 == count_l2;
  assign overlap = (predecessor && leaf_limit >= cmd_base) || (next_valid && cmd_limit >= held_sep);

  // deepest ancestor that a raised first base reaches
  logic [2:0] raise_level;
  logic       raise_root;

  always_comb begin
    raise_level = LVL_ROOT;
    raise_root = 1'b0;
    if (work_level == LVL_L3 && idx_l2 != '0)
      raise_level = LVL_L2;
    else if ((work_level == LVL_L3 || work_level == LVL_L2) && idx_l1 != '0)
      raise_level = LVL_L1;
    else if (root_idx != '0)
      raise_root = 1'b1;
  end

  // merge size
  logic [IDX_W:0] merged_count;

  assign merged_count = {1'b0, kept_count} + {1'b0, level_count};

  // allocators
  logic                   alloc_clear;
  logic [3:0]             alloc_take;
  logic [3:0]             alloc_give;
  logic                   leaf_available;
  logic                   l3_available;
  logic                   l2_available;
  logic                   l1_available;
  logic                   leaf_list_valid;
  logic                   l3_list_valid;
  logic                   l2_list_valid;
  logic                   l1_list_valid;
  logic [LEAF_ADDR_W-1:0] leaf_head;
  logic [L3_ADDR_W-1:0]   l3_head;
  logic [L2_ADDR_W-1:0]   l2_head;
  logic [L1_ADDR_W-1:0]   l1_head;
  logic [LEAF_ADDR_W-1:0] leaf_next;
  logic [L3_ADDR_W-1:0]   l3_next;
  logic [L2_ADDR_W-1:0]   l2_next;
  logic [L1_ADDR_W-1:0]   l1_next;

  assign alloc_clear = state == S_CLEAR;
  assign alloc_take = state == S_ALLOC_TAKE ? level_bit(work_level) : 4'b0000;
  assign alloc_give = state == S_FREE_TAKE ? level_bit(work_level) : 4'b0000;
  assign lacking = !leaf_available || (need_l3 && !l3_available) || (need_l2 && !l2_available)
                   || (need_l1 && !l1_available) || (need_l1 && root_count == ROOT_FULL);
  assign first_available = leaf_available && l3_available && l2_available && l1_available;

  row_allocator #(.ROWS(LEAF_ENTRIES), .ADDR_W(LEAF_ADDR_W)) leaf_rows (
    .clk(clk),
    .reset(reset),
    .clear(alloc_clear),
    .take(alloc_take[0]),
    .link_row(link[LEAF_ADDR_W-1:0]),
    .link_valid(link[LINK_VALID_BIT]),
    .give(alloc_give[0]),
    .give_row(leaf_addr),
    .available(leaf_available),
    .list_valid(leaf_list_valid),
    .list_head(leaf_head),
    .next_row(leaf_next)
  );

  row_allocator #(.ROWS(L3_ROWS), .ADDR_W(L3_ADDR_W)) l3_rows (
    .clk(clk),
    .reset(reset),
    .clear(alloc_clear),
    .take(alloc_take[1]),
    .link_row(link[L3_ADDR_W-1:0]),
    .link_valid(link[LINK_VALID_BIT]),
    .give(alloc_give[1]),
    .give_row(addr_l3),
    .available(l3_available),
    .list_valid(l3_list_valid),
    .list_head(l3_head),
    .next_row(l3_next)
  );

  row_allocator #(.ROWS(L2_ROWS), .ADDR_W(L2_ADDR_W)) l2_rows (
    .clk(clk),
    .reset(reset),
    .clear(alloc_clear),
    .take(alloc_take[2]),
    .link_row(link[L2_ADDR_W-1:0]),
    .link_valid(link[LINK_VALID_BIT]),
    .give(alloc_give[2]),
    .give_row(addr_l2),
    .available(l2_available),
    .list_valid(l2_list_valid),
    .list_head(l2_head),
    .next_row(l2_next)
  );

  row_allocator #(.ROWS(L1_ROWS), .ADDR_W(L1_ADDR_W)) l1_rows (
    .clk(clk),
    .reset(reset),
    .clear(alloc_clear),
    .take(alloc_take[3]),
    .link_row(link[L1_ADDR_W-1:0]),
    .link_valid(link[LINK_VALID_BIT]),
    .give(alloc_give[3]),
    .give_row(addr_l1),
    .available(l1_available),
    .list_valid(l1_list_valid),
    .list_head(l1_head),
    .next_row(l1_next)
  );

  // allocation and free order, leaf entry first and then L3 to L1
  logic [2:0]       alloc_level;
  logic             alloc_from_list;
  logic [PTR_W-1:0] alloc_head;
  logic [2:0]       free_level;
  logic [PTR_W-1:0] free_addr;
  logic             free_list_valid;
  logic [PTR_W-1:0] free_head;

  always_comb begin
    alloc_level = LVL_L1;
    alloc_from_list = l1_list_valid;
    alloc_head = PTR_W'(l1_head);
    if (alloc_mask[0]) begin
      alloc_level = LVL_LEAF;
      alloc_from_list = leaf_list_valid;
      alloc_head = leaf_head;
    end else if (alloc_mask[1]) begin
      alloc_level = LVL_L3;
      alloc_from_list = l3_list_valid;
      alloc_head = PTR_W'(l3_head);
    end else if (alloc_mask[2]) begin
      alloc_level = LVL_L2;
      alloc_from_list = l2_list_valid;
      alloc_head = PTR_W'(l2_head);
    end
  end

  always_comb begin
    free_level = LVL_L1;
    free_addr = PTR_W'(addr_l1);
    free_list_valid = l1_list_valid;
    free_head = PTR_W'(l1_head);
    if (free_mask[0]) begin
      free_level = LVL_LEAF;
      free_addr = leaf_addr;
      free_list_valid = leaf_list_valid;
      free_head = leaf_head;
    end else if (free_mask[1]) begin
      free_level = LVL_L3;
      free_addr = PTR_W'(addr_l3);
      free_list_valid = l3_list_valid;
      free_head = PTR_W'(l3_head);
    end else if (free_mask[2]) begin
      free_level = LVL_L2;
      free_addr = PTR_W'(addr_l2);
      free_list_valid = l2_list_valid;
      free_head = PTR_W'(l2_head);
    end
  end

  // read link
  logic [LINK_W-1:0] tap_link;

  always_comb begin
    case (access.level)
      LVL_L1: tap_link = tap_l1_row[LINK_W-1:0];
      LVL_L2: tap_link = tap_l2_row[LINK_W-1:0];
      LVL_L3: tap_link = tap_l3_row[LINK_W-1:0];
      default: tap_link = tap_leaf_entry[LINK_W-1:0];
    endcase
  end

  // leaf entry to write
  logic [KEY_W-1:0] entry_limit;
  logic [ROW_W-1:0] entry_row;

  assign entry_limit = cmd_op == OP_MODIFY ? leaf_limit : cmd_limit;
  assign entry_row = {(ROW_W - ENTRY_USED_W)'(0), cmd_perm, cmd_node, cmd_remote_base, entry_limit, cmd_base};

  // probe captures
  logic probing;
  logic partner_read;

  assign probing = state == S_ACCESS && access.kind == ACC_PROBE;
  assign partner_read = state == S_ACCESS && access.kind == ACC_READ && acc_done && cmd_op == OP_DELETE;

  always_ff @(posedge clk) begin
    if (probing && cap_root) begin
      root_idx <= tap_root_idx;
      root_sep_lo <= tap_root_sep_lo;
      root_sep_hi <= tap_root_sep_hi;
      root_ptr_left <= tap_root_ptr_left;
      root_ptr_right <= tap_root_ptr_right;
    end

    if ((probing && cap_l1) || (partner_read && access.level == LVL_L1))
      row_l1 <= tap_l1_row[NODE_BITS-1:0];

    if (probing && cap_l1) begin
      addr_l1 <= tap_l1_addr;
      idx_l1 <= tap_l1_idx;
    end

    if ((probing && cap_l2) || (partner_read && access.level == LVL_L2))
      row_l2 <= tap_l2_row[NODE_BITS-1:0];

    if (probing && cap_l2) begin
      addr_l2 <= tap_l2_addr;
      idx_l2 <= tap_l2_idx;
    end

    if ((probing && cap_l3) || (partner_read && access.level == LVL_L3))
      row_l3 <= tap_l3_row[NODE_BITS-1:0];

    if (probing && cap_l3) begin
      addr_l3 <= tap_l3_addr;
      idx_l3 <= tap_l3_idx;
    end

    if (probing && cap_leaf) begin
      leaf_addr <= tap_leaf_addr;
      leaf_base <= tap_leaf_entry[BASE_LSB +: KEY_W];
      leaf_limit <= tap_leaf_entry[LIMIT_LSB +: KEY_W];
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      acc_valid <= 1'b0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_status <= ST_DONE;
      cmd_tag <= '0;
      responded <= 1'b0;
      root_count <= '0;
      entries <= '0;
    end else begin
      req_ready <= !update_stop && state == S_IDLE && !(upd_req_valid && req_ready) && (!rsp_valid || upd_rsp_ready);
      responded <= rsp_valid && upd_rsp_ready;
      if (rsp_valid && upd_rsp_ready)
        rsp_valid <= 1'b0;

      case (state)
        S_IDLE: begin
          if (upd_req_valid && req_ready) begin
            cmd_base <= upd_req_data[BASE_LSB +: KEY_W];
            cmd_limit <= upd_req_data[LIMIT_LSB +: KEY_W];
            cmd_remote_base <= upd_req_data[RBASE_LSB +: KEY_W];
            cmd_node <= upd_req_data[RNODE_LSB +: NODE_W];
            cmd_perm <= upd_req_data[PERM_LSB +: PERM_W];
            cmd_op <= upd_req_data[ENTRY_USED_W +: OPCODE_W];
            cmd_tag <= upd_req_data[CMD_W-1 -: TAG_W];
            state <= S_DECODE;
          end
        end

        S_DECODE: begin
          first_insert <= 1'b0;
          case (cmd_op)
            OP_INSERT: begin
              if (cmd_limit < cmd_base) begin
                rsp_status <= ST_BAD_RANGE;
                state <= S_DONE;
              end else if (root_count != '0) begin
                acc_valid <= 1'b1;
                access <= probe_access(cmd_base);
                access_return <= S_PROBED;
                state <= S_ACCESS;
              end else if (!first_available) begin
                rsp_status <= ST_FULL;
                state <= S_DONE;
              end else begin
                first_insert <= 1'b1;
                alloc_mask <= 4'b1111;
                state <= S_ALLOC;
              end
            end

            OP_DELETE, OP_MODIFY: begin
              if (root_count == '0) begin
                rsp_status <= ST_NOT_FOUND;
                state <= S_DONE;
              end else begin
                acc_valid <= 1'b1;
                access <= probe_access(cmd_base);
                access_return <= S_PROBED;
                state <= S_ACCESS;
              end
            end

            OP_CLEAR: begin
              acc_valid <= 1'b1;
              access <= root_access(ROOT_CLEAR, '0, '0, '0);
              access_return <= S_CLEAR;
              state <= S_ACCESS;
            end

            default: begin
              rsp_status <= ST_BAD_OPCODE;
              state <= S_DONE;
            end
          endcase
        end

        S_ACCESS: begin
          if (acc_done) begin
            acc_valid <= 1'b0;
            state <= access_return;
          end
          if (acc_done && access.kind == ACC_READ)
            link <= tap_link;
        end

        S_PASS_FETCH: begin
          elem_ptr <= fetch_ptr;
          elem_sep <= fetch_sep;
          if (pass.capture && work_level == LVL_L3)
            sep_up_l3 <= fetch_sep;
          if (pass.capture && work_level == LVL_L2)
            sep_up_l2 <= fetch_sep;
          if (pass.capture && work_level == LVL_L1)
            sep_up_l1 <= fetch_sep;
          pass.capture <= 1'b0;
          state <= S_PASS_STORE;
        end

        S_PASS_STORE: begin
          for (int e = 0; e < NODE_CHILDREN; e++) begin
            if (pass.slot == IDX_W'(e))
              out_row[PTR_LSB + PTR_W*e +: PTR_W] <= elem_ptr;
          end
          for (int e = 1; e < NODE_CHILDREN; e++) begin
            if (pass.slot == IDX_W'(e))
              out_row[SEP_LSB + KEY_W*(e-1) +: KEY_W] <= elem_sep;
          end
          if (pass.index == pass.last) begin
            state <= pass_return;
          end else if (pass.downward) begin
            pass.index <= pass.index - 1'b1;
            pass.slot <= pass.slot - 1'b1;
            state <= S_PASS_FETCH;
          end else begin
            pass.index <= pass.index + 1'b1;
            pass.slot <= pass.slot + 1'b1;
            state <= S_PASS_FETCH;
          end
        end

        S_CLEAR: begin
          root_count <= '0;
          entries <= '0;
          rsp_status <= ST_DONE;
          state <= S_DONE;
        end

        S_PROBED: begin
          predecessor <= (leaf_base <= cmd_base);
          pass <= pick_pass(next_level, next_index);
          if (cmd_op == OP_INSERT)
            state <= S_NEXT_BASE;
          else if (cmd_op == OP_DELETE)
            state <= S_DELETE;
          else
            state <= S_MODIFY;
        end

        // below the lowest base the probed leaf is itself the next range, not a separator above it
        S_NEXT_BASE: begin
          if (!predecessor) begin
            next_valid <= 1'b1;
            held_sep <= leaf_base;
          end else begin
            next_valid <= has_next_l3 || has_next_l2 || has_next_l1 || has_next_root;
            held_sep <= next_level == LVL_ROOT ? root_sep_hi : fetch_sep;
          end
          state <= S_INSERT_CHECK;
        end

        S_INSERT_CHECK: begin
          split_l3 <= need_l3;
          split_l2 <= need_l2;
          split_l1 <= need_l1;
          single_l3 <= predecessor && idx_l3 == LAST_SLOT && rightmost_l3;
          single_l2 <= idx_l2 == LAST_SLOT && rightmost_l2;
          single_l1 <= idx_l1 == LAST_SLOT && rightmost_l1;
          insert_pos_l3 <= predecessor ? idx_l3 + 1'b1 : '0;
          alloc_mask <= {need_l1, need_l2, need_l3, 1'b1};
          if (overlap) begin
            rsp_status <= ST_OVERLAP;
            state <= S_DONE;
          end else if (lacking) begin
            rsp_status <= ST_FULL;
            state <= S_DONE;
          end else begin
            state <= S_ALLOC;
          end
        end

        S_ALLOC: begin
          work_level <= alloc_level;
          if (alloc_mask == '0) begin
            state <= S_WRITE_LEAF;
          end else if (alloc_from_list) begin
            acc_valid <= 1'b1;
            access <= row_access(ACC_READ, alloc_level, alloc_head);
            access_return <= S_ALLOC_TAKE;
            state <= S_ACCESS;
          end else begin
            state <= S_ALLOC_TAKE;
          end
        end

        S_ALLOC_TAKE: begin
          if (work_level == LVL_LEAF)
            new_leaf <= leaf_next;
          if (work_level == LVL_L3)
            new_l3 <= l3_next;
          if (work_level == LVL_L2)
            new_l2 <= l2_next;
          if (work_level == LVL_L1)
            new_l1 <= l1_next;
          alloc_mask <= alloc_mask & ~level_bit(work_level);
          state <= S_ALLOC;
        end

        S_WRITE_LEAF: begin
          out_row <= entry_row;
          work_level <= LVL_L3;
          acc_valid <= 1'b1;
          access <= row_access(ACC_WRITE, LVL_LEAF, new_leaf);
          if (first_insert)
            access_return <= S_FIRST_ROW;
          else
            access_return <= S_SPLIT;
          state <= S_ACCESS;
        end

        S_FIRST_ROW: begin
          acc_valid <= 1'b1;
          state <= S_ACCESS;
          if (work_level == LVL_ROOT) begin
            root_count <= ROOT_COUNT_W'(1);
            access <= root_access(ROOT_INIT, '0, '0, new_l1);
            access_return <= S_INSERT_DONE;
          end else begin
            out_row <= single_row(level_child_ptr);
            work_level <= work_level - 1'b1;
            access <= row_access(ACC_WRITE, work_level, level_new_row);
            access_return <= S_FIRST_ROW;
          end
        end

        S_SPLIT: begin
          if (work_level == LVL_ROOT || !level_split) begin
            state <= S_PARENT;
          end else if (level_single) begin
            out_row <= single_row(level_child_ptr);
            if (work_level == LVL_L3)
              sep_up_l3 <= level_child_sep;
            if (work_level == LVL_L2)
              sep_up_l2 <= level_child_sep;
            if (work_level == LVL_L1)
              sep_up_l1 <= level_child_sep;
            work_level <= work_level - 1'b1;
            acc_valid <= 1'b1;
            access <= row_access(ACC_WRITE, work_level, level_new_row);
            access_return <= S_SPLIT;
            state <= S_ACCESS;
          end else begin
            out_row <= '0;
            pass <= insert_pass(work_level, level_position, IDX_W'(3), IDX_W'(6), 1'b1);
            pass_return <= S_SPLIT_WRITE;
            state <= S_PASS_FETCH;
          end
        end

        S_SPLIT_WRITE: begin
          out_row[COUNT_LSB +: COUNT_W] <= COUNT_W'(4);
          work_level <= work_level - 1'b1;
          acc_valid <= 1'b1;
          access <= row_access(ACC_WRITE, work_level, level_new_row);
          access_return <= S_SPLIT;
          state <= S_ACCESS;
        end

        S_PARENT: begin
          if (work_level == LVL_ROOT) begin
            root_count <= root_count + 1'b1;
            work_level <= LVL_L1;
            acc_valid <= 1'b1;
            access <= root_access(ROOT_INSERT, {1'b0, root_idx} + 1'b1, sep_up_l1, new_l1);
            access_return <= S_REWRITE;
            state <= S_ACCESS;
          end else begin
            out_row <= '0;
            pass <= insert_pass(work_level, level_position, '0, level_count, 1'b0);
            pass_return <= S_PARENT_WRITE;
            state <= S_PASS_FETCH;
          end
        end

        S_PARENT_WRITE: begin
          out_row[COUNT_LSB +: COUNT_W] <= level_count + 1'b1;
          work_level <= LVL_L1;
          acc_valid <= 1'b1;
          access <= row_access(ACC_WRITE, work_level, level_addr);
          access_return <= S_REWRITE;
          state <= S_ACCESS;
        end

        S_REWRITE: begin
          if (work_level == LVL_LEAF) begin
            state <= S_INSERT_DONE;
          end else if (level_split && !level_single) begin
            out_row <= '0;
            pass <= insert_pass(work_level, level_position, '0, IDX_W'(2), 1'b0);
            pass_return <= S_REWRITE_WRITE;
            state <= S_PASS_FETCH;
          end else begin
            work_level <= work_level + 1'b1;
          end
        end

        S_REWRITE_WRITE: begin
          out_row[COUNT_LSB +: COUNT_W] <= COUNT_W'(3);
          work_level <= work_level + 1'b1;
          acc_valid <= 1'b1;
          access <= row_access(ACC_WRITE, work_level, level_addr);
          access_return <= S_REWRITE;
          state <= S_ACCESS;
        end

        S_INSERT_DONE: begin
          entries <= entries + 1'b1;
          rsp_status <= ST_DONE;
          state <= S_DONE;
        end

        S_MODIFY: begin
          if (leaf_base != cmd_base) begin
            rsp_status <= ST_NOT_FOUND;
            state <= S_DONE;
          end else begin
            out_row <= entry_row;
            rsp_status <= ST_DONE;
            acc_valid <= 1'b1;
            access <= row_access(ACC_WRITE, LVL_LEAF, leaf_addr);
            access_return <= S_DONE;
            state <= S_ACCESS;
          end
        end

        S_DELETE: begin
          work_level <= LVL_L3;
          del_index <= ROOT_IDX_W'(idx_l3);
          del_raise <= idx_l3 == '0;
          del_value <= row_l3[SEP_LSB +: KEY_W];
          free_mask <= level_bit(LVL_LEAF);
          if (leaf_base != cmd_base) begin
            rsp_status <= ST_NOT_FOUND;
            state <= S_DONE;
          end else begin
            state <= S_REMOVE_STEP;
          end
        end

        S_REMOVE_STEP: begin
          out_row <= '0;
          kept_count <= level_count - 1'b1;
          partner_valid <= parent_index != '0 || {1'b0, parent_index} + 1'b1 < parent_count;
          partner_left <= parent_index != '0;
          if (work_level == LVL_ROOT) begin
            root_count <= root_count - 1'b1;
            acc_valid <= 1'b1;
            access <= root_access(ROOT_REMOVE, {1'b0, del_index}, '0, '0);
            access_return <= S_FREE;
            state <= S_ACCESS;
          end else if (level_count == COUNT_W'(1)) begin
            free_mask <= free_mask | level_bit(work_level);
            del_index <= parent_index;
            del_raise <= parent_index == '0;
            del_value <= parent_first_sep;
            work_level <= work_level - 1'b1;
          end else begin
            pass <= remove_pass(work_level, IDX_W'(del_index), level_count - 2'd2, '0, 1'b0);
            pass_return <= S_REMOVED;
            state <= S_PASS_FETCH;
          end
        end

        S_REMOVED: begin
          if (partner_valid)
            state <= S_PARTNER;
          else
            state <= S_REMOVE_WRITE;
          if (partner_left)
            pass <= pick_pass(work_level - 1'b1, IDX_W'(parent_index - 1'b1));
          else
            pass <= pick_pass(work_level - 1'b1, IDX_W'(parent_index + 1'b1));
        end

        // the partner row replaces the probed row of its level, whose edited copy is already in the row builder
        S_PARTNER: begin
          if (work_level == LVL_L1)
            partner_addr <= PTR_W'(partner_left ? root_ptr_left : root_ptr_right);
          else
            partner_addr <= fetch_ptr;
          acc_valid <= 1'b1;
          if (work_level == LVL_L1)
            access <= row_access(ACC_READ, work_level, PTR_W'(partner_left ? root_ptr_left : root_ptr_right));
          else
            access <= row_access(ACC_READ, work_level, fetch_ptr);
          access_return <= S_MERGE_CHECK;
          state <= S_ACCESS;
        end

        S_MERGE_CHECK: begin
          held_sep <= parent_first_sep;
          if (merged_count > (IDX_W + 1)'(NODE_CHILDREN)) begin
            state <= S_REMOVE_WRITE;
          end else if (partner_left) begin
            pass <= pick_pass(work_level - 1'b1, IDX_W'(parent_index));
            state <= S_MERGE_LEFT;
          end else begin
            pass <= copy_pass(work_level, level_count - 1'b1, kept_count, 1'b1, '0);
            pass_return <= S_MERGE_WRITE;
            state <= S_PASS_FETCH;
          end
        end

        S_MERGE_LEFT: begin
          if (del_raise)
            held_sep <= del_value;
          else if (work_level == LVL_L1)
            held_sep <= root_sep_lo;
          else
            held_sep <= fetch_sep;
          pass <= shift_pass(kept_count - 1'b1, kept_count - 1'b1 + level_count);
          pass_return <= S_MERGE_LEFT_COPY;
          state <= S_PASS_FETCH;
        end

        S_MERGE_LEFT_COPY: begin
          pass <= copy_pass(work_level, level_count - 1'b1, '0, 1'b0, '0);
          pass_return <= S_MERGE_WRITE;
          state <= S_PASS_FETCH;
        end

        S_MERGE_WRITE: begin
          out_row[COUNT_LSB +: COUNT_W] <= kept_count + level_count;
          acc_valid <= 1'b1;
          access <= row_access(ACC_WRITE, work_level, partner_addr);
          access_return <= S_MERGE_UP;
          state <= S_ACCESS;
        end

        S_MERGE_UP: begin
          free_mask <= free_mask | level_bit(work_level);
          del_index <= partner_left ? parent_index : '0;
          del_raise <= !partner_left && del_raise;
          work_level <= work_level - 1'b1;
          state <= S_REMOVE_STEP;
        end

        S_REMOVE_WRITE: begin
          out_row[COUNT_LSB +: COUNT_W] <= kept_count;
          acc_valid <= 1'b1;
          access <= row_access(ACC_WRITE, work_level, level_addr);
          access_return <= S_RAISE;
          state <= S_ACCESS;
        end

        S_RAISE: begin
          if (!del_raise) begin
            state <= S_FREE;
          end else if (raise_level != LVL_ROOT) begin
            work_level <= raise_level;
            state <= S_RAISE_COPY;
          end else if (raise_root) begin
            acc_valid <= 1'b1;
            access <= root_access(ROOT_SET_SEP, {1'b0, root_idx} - 1'b1, del_value, '0);
            access_return <= S_FREE;
            state <= S_ACCESS;
          end else begin
            state <= S_FREE;
          end
        end

        S_RAISE_COPY: begin
          out_row <= '0;
          held_sep <= del_value;
          pass <= copy_pass(work_level, level_count - 1'b1, '0, 1'b1, level_idx);
          pass_return <= S_RAISE_WRITE;
          state <= S_PASS_FETCH;
        end

        S_RAISE_WRITE: begin
          out_row[COUNT_LSB +: COUNT_W] <= level_count;
          acc_valid <= 1'b1;
          access <= row_access(ACC_WRITE, work_level, level_addr);
          access_return <= S_FREE;
          state <= S_ACCESS;
        end

        S_FREE: begin
          work_level <= free_level;
          if (free_mask == '0) begin
            state <= S_DELETE_DONE;
          end else begin
            out_row <= link_row(free_list_valid, free_head);
            acc_valid <= 1'b1;
            access <= row_access(ACC_WRITE, free_level, free_addr);
            access_return <= S_FREE_TAKE;
            state <= S_ACCESS;
          end
        end

        S_FREE_TAKE: begin
          free_mask <= free_mask & ~level_bit(work_level);
          state <= S_FREE;
        end

        S_DELETE_DONE: begin
          entries <= entries - 1'b1;
          rsp_status <= ST_DONE;
          state <= S_DONE;
        end

        S_DONE: begin
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
