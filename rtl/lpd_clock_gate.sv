// Integrated clock gate, kit cell behind a wrapper

module lpd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
