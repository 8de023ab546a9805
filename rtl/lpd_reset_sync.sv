// Reset synchronizer for one clock domain

module lpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic rst_n_synced;

  // The pin is sampled as data so that both edges of the reset reach the
  // domain on a clock edge. The flops therefore have no reset of their own.
  lpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_n_synced)
  );

  // scan bypass
  assign sync_rst_n = test_mode ? rst_n : rst_n_synced;

endmodule
