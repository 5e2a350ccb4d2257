module ring_node
  import sheema_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_reset,

  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [RING_W-1:0]      ring_out_data,

  output logic                   core_request,
  output logic                   core_write,
  output logic [2:0]             core_index,
  output logic [1:0]             core_wdata,
  input  logic                   core_ack,
  input  logic                   core_error,
  input  logic [RING_DATA_W-1:0] core_rdata
);

  logic                   buffer_valid;
  logic [RING_W-1:0]      buffer_data;
  logic [RING_DATA_W-1:0] scratch;
  logic                   ack_seen;
  logic                   in_ready_q;
  logic                   out_valid_q;

  logic                   is_reply;
  logic                   is_write;
  logic [RING_HOP_W-1:0]  hop;
  logic [RING_ADDR_W-1:0] address;
  logic [RING_DATA_W-1:0] data;

  logic                   passing;
  logic                   core_space;
  logic                   core_access;
  logic                   id_read;
  logic                   scratch_access;
  logic                   local_error;
  logic [RING_DATA_W-1:0] local_value;

  logic [RING_W-1:0]      forward_message;
  logic [RING_W-1:0]      local_reply;
  logic [RING_W-1:0]      core_reply;

  logic                   out_free;
  logic                   core_answered;
  logic                   move;
  logic                   load;
  logic                   start_core;

  // core acknowledge
  sync_2ff ack_sync (
    .clk(ring_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  // buffered message fields
  assign is_reply = buffer_data[RING_REPLY_BIT];
  assign is_write = buffer_data[RING_WRITE_BIT];
  assign hop = buffer_data[RING_HOP_LSB +: RING_HOP_W];
  assign address = buffer_data[RING_ADDR_LSB +: RING_ADDR_W];
  assign data = buffer_data[RING_DATA_W-1:0];

  // address decode
  assign passing = is_reply || hop != '0;
  assign core_space = address >= REG_STATUS && address <= REG_UPDATES;
  assign core_access = core_space && (!is_write || address == REG_CONTROL);
  assign id_read = address == REG_ID && !is_write;
  assign scratch_access = address == REG_SCRATCH;
  assign local_error = !id_read && !scratch_access;

  always_comb begin
    local_value = '0;
    if (id_read) begin
      local_value = RING_ID_VALUE;
    end
    if (scratch_access) begin
      local_value = is_write ? data : scratch;
    end
  end

  // outgoing messages
  always_comb begin
    forward_message = buffer_data;
    if (!is_reply) begin
      forward_message[RING_HOP_LSB +: RING_HOP_W] = hop - 1'b1;
    end
  end

  assign local_reply = {1'b1, is_write, local_error, {RING_HOP_W{1'b0}}, address, local_value};
  assign core_reply = {1'b1, is_write, core_error, {RING_HOP_W{1'b0}}, address, core_rdata};

  // The handshake outputs are masked by the synchronized reset, so that no message is taken or offered in the
  // first ring_clk cycle of a reset, before the registers have cleared.
  assign ring_in_ready = in_ready_q && !ring_reset;
  assign ring_out_valid = out_valid_q && !ring_reset;

  // buffer and output register moves
  // A core access leaves the buffer only when its reply enters the output register, because the core holds
  // core_rdata stable for as long as core_request stays high.
  assign out_free = !out_valid_q || ring_out_ready;
  assign core_answered = core_request && ack_seen;
  assign move = buffer_valid && out_free && (passing || !core_access || core_answered);
  assign load = ring_in_valid && ring_in_ready;
  assign start_core = buffer_valid && !passing && core_access && !core_request && !ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      buffer_valid <= 1'b0;
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      core_request <= 1'b0;
      scratch <= '0;
    end else begin
      buffer_valid <= load || (buffer_valid && !move);
      in_ready_q <= !load && !(buffer_valid && !move);

      if (move) begin
        out_valid_q <= 1'b1;
      end else if (ring_out_ready) begin
        out_valid_q <= 1'b0;
      end

      if (start_core) begin
        core_request <= 1'b1;
      end else if (move) begin
        core_request <= 1'b0;
      end

      if (move && !passing && scratch_access && is_write) begin
        scratch <= data;
      end
    end
  end

  // message data
  always_ff @(posedge ring_clk) begin
    if (load) begin
      buffer_data <= ring_in_data;
    end

    if (move) begin
      if (passing) begin
        ring_out_data <= forward_message;
      end else if (core_access) begin
        ring_out_data <= core_reply;
      end else begin
        ring_out_data <= local_reply;
      end
    end
  end

  // request fields for the core, held in the buffer for the whole handshake
  assign core_write = is_write;
  assign core_index = address[2:0];
  assign core_wdata = data[1:0];

endmodule
