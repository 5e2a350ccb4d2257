module fakeram_256x128 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0]       addr_in,
  input  wire [127:0]     wd_in,
  output reg  [127:0]     rd_out
);

  reg [127:0] mem [0:255];
  integer row;

  // an unknown control with the enable high corrupts the whole array, as the macro would
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || (^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
