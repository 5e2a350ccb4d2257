module core_regs
  import sheema_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic                   core_request,
  input  logic                   core_write,
  input  logic [2:0]             core_index,
  input  logic [1:0]             core_wdata,
  output logic                   core_ack,
  output logic                   core_error,
  output logic [RING_DATA_W-1:0] core_rdata,

  output logic                   lookup_stop,
  output logic                   update_stop,
  input  logic                   lookup_accepted,
  input  logic                   lookup_faulted,
  input  logic                   update_responded,
  input  logic                   engine_busy,
  input  logic                   table_empty,
  input  logic [LEAF_ADDR_W:0]   entry_count
);

  localparam int INDEX_STATUS = int'(REG_STATUS[2:0]);
  localparam int INDEX_CONTROL = int'(REG_CONTROL[2:0]);
  localparam int INDEX_ENTRIES = int'(REG_ENTRIES[2:0]);
  localparam int INDEX_LOOKUPS = int'(REG_LOOKUPS[2:0]);
  localparam int INDEX_FAULTS = int'(REG_FAULTS[2:0]);
  localparam int INDEX_UPDATES = int'(REG_UPDATES[2:0]);

  logic                   request_seen;
  logic                   armed;
  logic                   held_armed;
  logic                   start;
  logic                   captured;
  logic                   decoded;
  logic                   held_write;
  logic [2:0]             held_index;
  logic [1:0]             held_wdata;
  logic [5:0]             select;

  logic                   accepted_event;
  logic                   faulted_event;
  logic                   responded_event;
  logic [RING_DATA_W-1:0] lookups;
  logic [RING_DATA_W-1:0] faults;
  logic [RING_DATA_W-1:0] updates;
  logic [RING_DATA_W-1:0] status_value;
  logic [RING_DATA_W-1:0] control_value;
  logic [RING_DATA_W-1:0] entries_value;
  logic [RING_DATA_W-1:0] read_value;

  // ring request
  sync_2ff request_sync (
    .clk(clk),
    .d(core_request),
    .q(request_seen)
  );

  // handshake
  // The responder has no reset of its own. It answers during a core reset with the error bit, and it falls back
  // to idle whenever the ring drops core_request, which a ring reset does.
  // A request that was already high when the core reset ended (at power-up it can come from the unreset ring
  // node) is answered with the error bit and writes nothing: armed is set only once core_request has been seen low.
  assign start = request_seen && !core_ack && !captured && !decoded;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    captured <= start;
    decoded <= captured;
    core_ack <= request_seen && (core_ack || decoded);

    if (start) begin
      held_armed <= armed;
      held_write <= core_write;
      held_index <= core_index;
      held_wdata <= core_wdata;
    end

    // The index is decoded into a one-hot register a cycle ahead, which keeps the decode out of the read mux.
    if (captured) begin
      select <= 6'b1 << held_index;
    end

    if (decoded) begin
      core_error <= core_reset || !held_armed;
      if (core_reset || !held_armed) begin
        core_rdata <= '0;
      end else if (held_write) begin
        core_rdata <= {{(RING_DATA_W-2){1'b0}}, held_wdata};
      end else begin
        core_rdata <= read_value;
      end
    end
  end

  // register read
  assign status_value = {{(RING_DATA_W-2){1'b0}}, engine_busy, table_empty};
  assign control_value = {{(RING_DATA_W-2){1'b0}}, update_stop, lookup_stop};
  assign entries_value = {{(RING_DATA_W-LEAF_ADDR_W-1){1'b0}}, entry_count};

  assign read_value = ({RING_DATA_W{select[INDEX_STATUS]}} & status_value)
                    | ({RING_DATA_W{select[INDEX_CONTROL]}} & control_value)
                    | ({RING_DATA_W{select[INDEX_ENTRIES]}} & entries_value)
                    | ({RING_DATA_W{select[INDEX_LOOKUPS]}} & lookups)
                    | ({RING_DATA_W{select[INDEX_FAULTS]}} & faults)
                    | ({RING_DATA_W{select[INDEX_UPDATES]}} & updates);

  // control and counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_stop <= 1'b0;
      update_stop <= 1'b0;
      accepted_event <= 1'b0;
      faulted_event <= 1'b0;
      responded_event <= 1'b0;
      lookups <= '0;
      faults <= '0;
      updates <= '0;
    end else begin
      if (decoded && held_write && held_armed) begin
        lookup_stop <= held_wdata[0];
        update_stop <= held_wdata[1];
      end

      accepted_event <= lookup_accepted;
      faulted_event <= lookup_faulted;
      responded_event <= update_responded;

      if (accepted_event) begin
        lookups <= lookups + 1'b1;
      end
      if (faulted_event) begin
        faults <= faults + 1'b1;
      end
      if (responded_event) begin
        updates <= updates + 1'b1;
      end
    end
  end

endmodule
