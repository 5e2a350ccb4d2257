module leaf_check
  import sheema_pkg::*;
(
  input  logic [KEY_W-1:0]        key,
  input  logic [OFFSET_W-1:0]     offset,
  input  logic [ENTRY_USED_W-1:0] entry,
  input  logic                    empty,
  output logic                    fault,
  output logic [NODE_W-1:0]       node,
  output logic [ADDR_W-1:0]       addr,
  output logic [PERM_W-1:0]       perm
);

  logic [KEY_W-1:0] base;
  logic [KEY_W-1:0] limit;
  logic [KEY_W-1:0] remote_base;
  logic [KEY_W:0]   difference;
  logic [KEY_W-1:0] remote_granule;
  logic             hit;

  // entry fields
  assign base = entry[BASE_LSB +: KEY_W];
  assign limit = entry[LIMIT_LSB +: KEY_W];
  assign remote_base = entry[RBASE_LSB +: KEY_W];

  // lower bound from the borrow
  assign difference = {1'b0, key} - {1'b0, base};
  assign remote_granule = remote_base + difference[KEY_W-1:0];
  assign hit = !empty && !difference[KEY_W] && key <= limit;

  // response fields, zero on a fault
  assign fault = !hit;
  assign node = {NODE_W{hit}} & entry[RNODE_LSB +: NODE_W];
  assign addr = {ADDR_W{hit}} & {remote_granule, offset};
  assign perm = {PERM_W{hit}} & entry[PERM_LSB +: PERM_W];

endmodule
