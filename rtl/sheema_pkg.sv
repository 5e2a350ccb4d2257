package sheema_pkg;

  // sizing
  localparam int ROOT_KEYS = 31;
  localparam int ROOT_CHILDREN = ROOT_KEYS + 1;
  localparam int ROOT_COUNT_W = $clog2(ROOT_CHILDREN + 1);
  localparam int ROOT_IDX_W = $clog2(ROOT_CHILDREN);

  // fields
  localparam int KEY_W = 32;
  localparam int OFFSET_W = 16;
  localparam int ADDR_W = 48;
  localparam int TAG_W = 12;
  localparam int NODE_W = 12;
  localparam int PERM_W = 4;
  localparam int PTR_W = 12;
  localparam int ROW_W = 256;
  localparam int LEAF_W = 128;
  localparam int CMD_W = 128;
  localparam int STATUS_W = 4;
  localparam int OPCODE_W = 4;

  // internal node row
  localparam int NODE_KEYS = 5;
  localparam int NODE_CHILDREN = 6;
  localparam int SEP_LSB = 0;
  localparam int PTR_LSB = 160;
  localparam int COUNT_LSB = 232;
  localparam int COUNT_W = 3;
  localparam int IDX_W = 3;

  // leaf entry
  localparam int BASE_LSB = 0;
  localparam int LIMIT_LSB = 32;
  localparam int RBASE_LSB = 64;
  localparam int RNODE_LSB = 96;
  localparam int PERM_LSB = 108;
  localparam int ENTRY_USED_W = 112;

  // free-list link in a free row or entry
  localparam int LINK_VALID_BIT = 12;

  // levels
  localparam int L1_ROWS = 64;
  localparam int L2_ROWS = 256;
  localparam int L3_ROWS = 512;
  localparam int LEAF_BANKS = 12;
  localparam int LEAF_BANK_ROWS = 256;
  localparam int LEAF_ENTRIES = LEAF_BANKS * LEAF_BANK_ROWS;
  localparam int L1_ADDR_W = 6;
  localparam int L2_ADDR_W = 8;
  localparam int L3_ADDR_W = 9;
  localparam int LEAF_ADDR_W = 12;
  localparam int ROOT_PTR_W = L1_ADDR_W;

  // pipeline edges after the request handshake
  localparam int EDGE_REQ = 0;
  localparam int EDGE_L1 = 1;
  localparam int EDGE_L1ROW = 2;
  localparam int EDGE_L2 = 3;
  localparam int EDGE_L2ROW = 4;
  localparam int EDGE_L3 = 6;
  localparam int EDGE_L3ROW = 7;
  localparam int EDGE_LPTR = 8;
  localparam int EDGE_LEAF = 9;
  localparam int EDGE_LEAFROW = 10;
  localparam int EDGE_RESULT = 11;
  localparam int EDGE_QUEUE = 12;
  localparam int RSP_QUEUE_DEPTH = 16;

  // key compare
  // The compare is written as a tree of greater and equal terms over groups of four, because a plain >= maps
  // as a ripple of about eight complex gates.
  function automatic logic [1:0] compare_terms(input logic [KEY_W-1:0] value, input logic [KEY_W-1:0] bound);
    logic [KEY_W-1:0] greater;
    logic [KEY_W-1:0] equal;
    logic             group_greater;
    logic             group_equal;
    greater = value & ~bound;
    equal = value ~^ bound;
    for (int span = 1; span < KEY_W; span = span * 4) begin
      for (int low = 0; low < KEY_W; low = low + 4 * span) begin
        group_greater = 1'b0;
        group_equal = 1'b1;
        for (int part = 3; part >= 0; part--) begin
          if (low + part * span < KEY_W) begin
            group_greater = group_greater | (group_equal & greater[low + part * span]);
            group_equal = group_equal & equal[low + part * span];
          end
        end
        greater[low] = group_greater;
        equal[low] = group_equal;
      end
    end
    return {greater[0], equal[0]};
  endfunction

  function automatic logic at_least(input logic [KEY_W-1:0] value, input logic [KEY_W-1:0] bound);
    logic [1:0] terms;
    terms = compare_terms(value, bound);
    return terms[1] | terms[0];
  endfunction

  // update opcodes
  localparam logic [OPCODE_W-1:0] OP_INSERT = 4'h1;
  localparam logic [OPCODE_W-1:0] OP_DELETE = 4'h2;
  localparam logic [OPCODE_W-1:0] OP_MODIFY = 4'h3;
  localparam logic [OPCODE_W-1:0] OP_CLEAR = 4'h4;

  // update status
  localparam logic [STATUS_W-1:0] ST_DONE = 4'd0;
  localparam logic [STATUS_W-1:0] ST_OVERLAP = 4'd1;
  localparam logic [STATUS_W-1:0] ST_NOT_FOUND = 4'd2;
  localparam logic [STATUS_W-1:0] ST_FULL = 4'd3;
  localparam logic [STATUS_W-1:0] ST_BAD_OPCODE = 4'd4;
  localparam logic [STATUS_W-1:0] ST_BAD_RANGE = 4'd5;

  // engine access kinds and levels
  localparam logic [1:0] ACC_PROBE = 2'd0;
  localparam logic [1:0] ACC_READ = 2'd1;
  localparam logic [1:0] ACC_WRITE = 2'd2;
  localparam logic [1:0] ACC_ROOT = 2'd3;

  localparam logic [2:0] LVL_ROOT = 3'd0;
  localparam logic [2:0] LVL_L1 = 3'd1;
  localparam logic [2:0] LVL_L2 = 3'd2;
  localparam logic [2:0] LVL_L3 = 3'd3;
  localparam logic [2:0] LVL_LEAF = 3'd4;

  // root operations
  localparam logic [2:0] ROOT_INIT = 3'd0;
  localparam logic [2:0] ROOT_INSERT = 3'd1;
  localparam logic [2:0] ROOT_REMOVE = 3'd2;
  localparam logic [2:0] ROOT_SET_SEP = 3'd3;
  localparam logic [2:0] ROOT_CLEAR = 3'd4;

  // ring message
  localparam int RING_W = 48;
  localparam int RING_REPLY_BIT = 47;
  localparam int RING_WRITE_BIT = 46;
  localparam int RING_ERROR_BIT = 45;
  localparam int RING_HOP_LSB = 40;
  localparam int RING_HOP_W = 5;
  localparam int RING_ADDR_LSB = 32;
  localparam int RING_ADDR_W = 8;
  localparam int RING_DATA_W = 32;

  // ring registers
  localparam logic [RING_ADDR_W-1:0] REG_ID = 8'h00;
  localparam logic [RING_ADDR_W-1:0] REG_SCRATCH = 8'h01;
  localparam logic [RING_ADDR_W-1:0] REG_STATUS = 8'h10;
  localparam logic [RING_ADDR_W-1:0] REG_CONTROL = 8'h11;
  localparam logic [RING_ADDR_W-1:0] REG_ENTRIES = 8'h12;
  localparam logic [RING_ADDR_W-1:0] REG_LOOKUPS = 8'h13;
  localparam logic [RING_ADDR_W-1:0] REG_FAULTS = 8'h14;
  localparam logic [RING_ADDR_W-1:0] REG_UPDATES = 8'h15;
  localparam logic [RING_DATA_W-1:0] RING_ID_VALUE = 32'h5253_5401;

  // scan
  localparam int CORE_CHAINS = 8;
  localparam int SCAN_CHAINS = CORE_CHAINS + 1;

endpackage
