module handshake_premise
  import sheema_pkg::*;
(
  input  logic                   clk,

  input  logic                   core_reset,
  input  logic                   core_request,
  input  logic                   core_write,
  input  logic [2:0]             core_index,
  input  logic [1:0]             core_wdata,
  input  logic                   lookup_accepted,
  input  logic                   lookup_faulted,
  input  logic                   update_responded,
  input  logic                   engine_busy,
  input  logic                   table_empty,
  input  logic [LEAF_ADDR_W:0]   entry_count,

  input  logic                   ring_reset,
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  input  logic                   ring_out_ready,
  input  logic                   core_ack,
  input  logic                   core_error,
  input  logic [RING_DATA_W-1:0] core_rdata
);

  // Each side runs alone against free inputs, so that its hold does not rest on the other side. The two
  // sides share no signal, so one step of the proof is one edge of either clock.
  logic [1:0] steps = '0;

  always_ff @(posedge clk) begin
    if (steps != 2'd3)
      steps <= steps + 1'b1;
  end

  // core side
  logic                   reply_ack;
  logic                   reply_error;
  logic [RING_DATA_W-1:0] reply_rdata;
  logic                   held_ack;
  logic                   held_error;
  logic [RING_DATA_W-1:0] held_rdata;

  core_regs core (
    .clk(clk),
    .core_reset(core_reset),
    .core_request(core_request),
    .core_write(core_write),
    .core_index(core_index),
    .core_wdata(core_wdata),
    .core_ack(reply_ack),
    .core_error(reply_error),
    .core_rdata(reply_rdata),
    .lookup_stop(),
    .update_stop(),
    .lookup_accepted(lookup_accepted),
    .lookup_faulted(lookup_faulted),
    .update_responded(update_responded),
    .engine_busy(engine_busy),
    .table_empty(table_empty),
    .entry_count(entry_count)
  );

  // ring side
  logic                   request;
  logic                   request_write;
  logic [2:0]             request_index;
  logic [1:0]             request_wdata;
  logic                   held_request;
  logic                   held_write;
  logic [2:0]             held_index;
  logic [1:0]             held_wdata;

  ring_node node (
    .ring_clk(clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(),
    .ring_in_data(ring_in_data),
    .ring_out_valid(),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(),
    .core_request(request),
    .core_write(request_write),
    .core_index(request_index),
    .core_wdata(request_wdata),
    .core_ack(core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata)
  );

  // values one edge back
  always_ff @(posedge clk) begin
    held_ack <= reply_ack;
    held_error <= reply_error;
    held_rdata <= reply_rdata;
    held_request <= request;
    held_write <= request_write;
    held_index <= request_index;
    held_wdata <= request_wdata;
  end

  // The core registers start unknown and have no reset on the handshake, so the first edges may still
  // flush a request taken before the start. The ring node is reset in the first step.
  always_comb begin
    if (steps == 2'd0)
      assume (ring_reset);
  end

  always_comb begin
    if (steps == 2'd3 && held_ack) begin
      assert (reply_error == held_error);
      assert (reply_rdata == held_rdata);
    end
    if (steps != 2'd0 && held_request) begin
      assert (request_write == held_write);
      assert (request_index == held_index);
      assert (request_wdata == held_wdata);
    end
  end

  // invariants that make the proof inductive
`ifdef INDUCTION
  always_comb begin
    if (steps == 2'd3) begin
      assert (!(core.captured && core.decoded));
      assert (!reply_ack || (!core.captured && !core.decoded));
    end
    if (steps != 2'd0 && request) begin
      assert (node.buffer_valid && !node.in_ready_q);
    end
  end
`endif

endmodule
