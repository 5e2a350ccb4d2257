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
  logic [KEY_W-1:0] partial_sum;
  logic [KEY_W-1:0] partial_carry;
  logic [KEY_W-1:0] remote_granule;
  logic             above_base;
  logic             below_limit;
  logic             hit;

  // entry fields
  assign base = entry[BASE_LSB +: KEY_W];
  assign limit = entry[LIMIT_LSB +: KEY_W];
  assign remote_base = entry[RBASE_LSB +: KEY_W];

  // remote granule as remote_base + key + ~base + 1
  // The three operands are reduced carry-save, and the +1 of the subtraction enters as the carry into bit 0.
  assign partial_sum = remote_base ^ key ^ ~base;
  assign partial_carry = (remote_base & key) | (remote_base & ~base) | (key & ~base);
  assign remote_granule = partial_sum + {partial_carry[KEY_W-2:0], 1'b1};

  // bounds in parallel
  assign above_base = at_least(key, base);
  assign below_limit = at_least(limit, key);
  assign hit = !empty && above_base && below_limit;

  // response fields, zero on a fault
  assign fault = !hit;
  assign node = {NODE_W{hit}} & entry[RNODE_LSB +: NODE_W];
  assign addr = {ADDR_W{hit}} & {remote_granule, offset};
  assign perm = {PERM_W{hit}} & entry[PERM_LSB +: PERM_W];

endmodule
