module rsp_queue
  import sheema_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // The head register counts as one of the RSP_QUEUE_DEPTH entries, so the array holds one fewer.
  localparam int ENTRIES = RSP_QUEUE_DEPTH - 1;
  localparam int STORED_W = $clog2(ENTRIES + 1);

  logic [WIDTH-1:0]    entries [ENTRIES];
  logic [ENTRIES-1:0]  entry_clk;
  logic [ENTRIES-1:0]  write_select;
  logic [ENTRIES-1:0]  read_select;
  logic [STORED_W-1:0] stored;
  logic [WIDTH-1:0]    read_data;

  logic head_free;
  logic array_empty;
  logic bypass;
  logic refill;
  logic store;

  // queue moves
  assign head_free = !head_valid || pop;
  assign array_empty = stored == '0;
  assign bypass = push && array_empty && head_free;
  assign refill = head_free && !array_empty;
  assign store = push && !bypass;

  // An entry is written on every push, bypass or not, so that lk_rsp_ready stays out of the clock gate enables.
  // A bypassed write lands in the free entry under the write pointer and is overwritten later.
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic [WIDTH-1:0] data;

    clock_gate gate (
      .clk(clk),
      .enable(push && write_select[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
    end

    assign entries[i] = data;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++)
      read_data = read_data | ({WIDTH{read_select[i]}} & entries[i]);
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      stored <= '0;
    end else begin
      if (store)
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      if (refill)
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      if (store && !refill)
        stored <= stored + 1'b1;
      else if (refill && !store)
        stored <= stored - 1'b1;
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= push || !array_empty;
  end

  always_ff @(posedge clk) begin
    if (head_free)
      head_data <= array_empty ? push_data : read_data;
  end

  // no overflow
  assert property (@(posedge clk) disable iff (reset) !(store && !refill && stored == STORED_W'(ENTRIES)));

endmodule
