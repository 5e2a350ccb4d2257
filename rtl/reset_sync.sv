module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic released;

  sync_2ff release_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  // The bypass sits after the synchronizer so that scan test drives every reset from the pin.
  assign reset = scan_mode ? !rst_n : !released;

endmodule
