module row_allocator #(
  parameter int ROWS = 64,
  parameter int ADDR_W = 6
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,

  input  logic              take,
  input  logic [ADDR_W-1:0] link_row,
  input  logic              link_valid,

  input  logic              give,
  input  logic [ADDR_W-1:0] give_row,

  output logic              available,
  output logic              list_valid,
  output logic [ADDR_W-1:0] list_head,
  output logic [ADDR_W-1:0] next_row
);

  logic [ADDR_W:0] high_water;

  // free list first, then rows never used
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      high_water <= '0;
      list_valid <= 1'b0;
    end else if (take) begin
      if (list_valid) begin
        list_head <= link_row;
        list_valid <= link_valid;
      end else begin
        high_water <= high_water + 1'b1;
      end
    end else if (give) begin
      list_head <= give_row;
      list_valid <= 1'b1;
    end
  end

  assign available = list_valid || high_water != (ADDR_W + 1)'(ROWS);
  assign next_row = list_valid ? list_head : high_water[ADDR_W-1:0];

endmodule
