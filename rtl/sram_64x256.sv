module sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram7_64x256 macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
