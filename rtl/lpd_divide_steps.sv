// Steps of a restoring divider, without registers
//
// The caller guarantees dividend < divisor * 2^QUOTIENT_BITS, so the upper
// dividend bits start out as a remainder below the divisor and each
// subtractor is only as wide as the divisor.

module lpd_divide_steps #(
  parameter int DIVISOR_BITS  = 10,
  parameter int QUOTIENT_BITS = 11,
  parameter int STEPS         = 2
) (
  input  logic [DIVISOR_BITS+QUOTIENT_BITS-1:0] state,
  input  logic [DIVISOR_BITS-1:0]               divisor,
  output logic [DIVISOR_BITS+QUOTIENT_BITS-1:0] next_state
);

  localparam int STATE_BITS = DIVISOR_BITS + QUOTIENT_BITS;

  logic [STATE_BITS-1:0]   step_state [STEPS+1];
  logic [DIVISOR_BITS:0]   shifted [STEPS];
  logic [DIVISOR_BITS+1:0] trial [STEPS];

  assign step_state[0] = state;
  assign next_state = step_state[STEPS];

  // quotient bits shift in where the dividend bits shift out
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    assign shifted[step] = step_state[step][STATE_BITS-1 -: DIVISOR_BITS+1];
    assign trial[step] = {1'b0, shifted[step]} - {2'b00, divisor};
    assign step_state[step+1] = trial[step][DIVISOR_BITS+1]
                                ? {shifted[step][DIVISOR_BITS-1:0], step_state[step][QUOTIENT_BITS-2:0], 1'b0}
                                : {trial[step][DIVISOR_BITS-1:0], step_state[step][QUOTIENT_BITS-2:0], 1'b1};
  end

endmodule
