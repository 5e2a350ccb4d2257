module reg_ring
  import sheema_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 ring_clk,
  input  logic                 ring_reset,

  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [RING_W-1:0]    ring_out_data,

  output logic                 lookup_stop,
  output logic                 update_stop,
  input  logic                 lookup_accepted,
  input  logic                 lookup_faulted,
  input  logic                 update_responded,
  input  logic                 engine_busy,
  input  logic                 table_empty,
  input  logic [LEAF_ADDR_W:0] entry_count
);

  logic                   core_request;
  logic                   core_write;
  logic [2:0]             core_index;
  logic [1:0]             core_wdata;
  logic                   core_ack;
  logic                   core_error;
  logic [RING_DATA_W-1:0] core_rdata;

  ring_node node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .core_request(core_request),
    .core_write(core_write),
    .core_index(core_index),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata)
  );

  core_regs core (
    .clk(clk),
    .core_reset(core_reset),
    .core_request(core_request),
    .core_write(core_write),
    .core_index(core_index),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata),
    .lookup_stop(lookup_stop),
    .update_stop(update_stop),
    .lookup_accepted(lookup_accepted),
    .lookup_faulted(lookup_faulted),
    .update_responded(update_responded),
    .engine_busy(engine_busy),
    .table_empty(table_empty),
    .entry_count(entry_count)
  );

endmodule
