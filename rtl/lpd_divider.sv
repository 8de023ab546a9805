// Serial divider, one quotient bit a cycle
//
// The caller guarantees that the quotient fits QUOTIENT_BITS, that is
// dividend < divisor * 2^QUOTIENT_BITS. The upper dividend bits then start out
// as a remainder below the divisor, and only the low QUOTIENT_BITS bits need a
// step each, so the subtractor is as wide as the divisor and not the dividend.

module lpd_divider #(
  parameter int DIVIDEND_BITS = 21,
  parameter int DIVISOR_BITS  = 10,
  parameter int QUOTIENT_BITS = 11
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     busy,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int STEP_BITS = $clog2(QUOTIENT_BITS + 1);
  localparam int HIGH_BITS = DIVIDEND_BITS - QUOTIENT_BITS;

  logic [DIVISOR_BITS-1:0] divisor_q;
  logic [DIVISOR_BITS-1:0] remainder;
  logic [STEP_BITS-1:0]    steps;
  logic [DIVISOR_BITS:0]   shifted;
  logic [DIVISOR_BITS+1:0] trial;

  assign shifted = {remainder, quotient[QUOTIENT_BITS-1]};
  assign trial = {1'b0, shifted} - {2'b00, divisor_q};
  assign busy = steps != '0;

  // quotient bits shift in where the dividend bits shift out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q <= '0;
      remainder <= '0;
      quotient <= '0;
      steps <= '0;
    end else if (start) begin
      divisor_q <= divisor;
      remainder <= DIVISOR_BITS'(dividend[DIVIDEND_BITS-1 -: HIGH_BITS]);
      quotient <= dividend[QUOTIENT_BITS-1:0];
      steps <= STEP_BITS'(QUOTIENT_BITS);
    end else if (busy) begin
      steps <= steps - 1'b1;
      if (trial[DIVISOR_BITS+1]) begin
        remainder <= shifted[DIVISOR_BITS-1:0];
        quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b0};
      end else begin
        remainder <= trial[DIVISOR_BITS-1:0];
        quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b1};
      end
    end
  end

endmodule
