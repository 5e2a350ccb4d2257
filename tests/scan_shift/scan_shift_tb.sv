module scan_shift_tb;

  parameter int CHAINS = 9;
  parameter int CYCLES = 1000;
  parameter logic [CHAINS-1:0] RING_CHAINS = '0;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 2.5;

  logic              clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  integer            clk_cycle;
  integer            ring_cycle;

  // functional inputs held idle, resets high, shift mode
  sheema_rst dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .lk_req_valid(1'b0),
    .lk_req_ready(),
    .lk_req_addr(48'h0),
    .lk_req_tag(12'h0),
    .lk_rsp_valid(),
    .lk_rsp_ready(1'b0),
    .lk_rsp_tag(),
    .lk_rsp_fault(),
    .lk_rsp_node(),
    .lk_rsp_addr(),
    .lk_rsp_perm(),
    .upd_req_valid(1'b0),
    .upd_req_ready(),
    .upd_req_data(128'h0),
    .upd_rsp_valid(),
    .upd_rsp_ready(1'b0),
    .upd_rsp_tag(),
    .upd_rsp_status(),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data(48'h0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 100 MHz, ring_clk a quarter period late
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever #(HALF_PERIOD_NS) ring_clk = !ring_clk;
  end

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $display("FAIL no +patterns=FILE");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    if ((^pattern[CYCLES-1]) === 1'bx) begin
      $display("FAIL %s holds fewer than %0d patterns", pattern_file, CYCLES);
      $finish;
    end
    scan_in = '0;
    clk_cycle = 0;
    ring_cycle = 0;
  end

  // Each domain records scan_out and then applies the next bit on its falling edge, so a chain of n flops
  // returns bit t at record n + t.
  always @(negedge clk) begin
    if (clk_cycle < CYCLES) begin
      $display("clk %0d %b", clk_cycle, scan_out);
      for (int k = 0; k < CHAINS; k++)
        if (!RING_CHAINS[k])
          scan_in[k] = pattern[clk_cycle][k];
    end
    clk_cycle = clk_cycle + 1;
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < CYCLES) begin
      $display("ring_clk %0d %b", ring_cycle, scan_out);
      for (int k = 0; k < CHAINS; k++)
        if (RING_CHAINS[k])
          scan_in[k] = pattern[ring_cycle][k];
    end
    ring_cycle = ring_cycle + 1;
    if (clk_cycle > CYCLES && ring_cycle > CYCLES) begin
      $display("SHIFT DONE");
      $finish;
    end
  end

endmodule
