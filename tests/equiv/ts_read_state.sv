// Registers that take TS read data in every cycle, each only while its pipeline stage holds a read
//
// The proof of mutant 101 compares this state as well as the outputs. It is the invariant that makes the
// equivalence inductive: outside these cycles the two designs may hold different read data.

module capture_state #(
  parameter int BITS = 64
) (
  input  logic            clk,
  input  logic            read_done_q,
  input  logic            bist_capture,
  input  logic [BITS-1:0] rdata,
  output logic [BITS:0]   state
);

  logic captured;

  always_ff @(posedge clk)
    captured <= read_done_q || bist_capture;

  assign state = {captured, captured ? rdata : '0};

endmodule

module match_state (
  input  logic        near_valid,
  input  logic [6:0]  near_track,
  input  logic [10:0] near_dx,
  input  logic [10:0] near_dy,
  input  logic        dist_valid,
  input  logic [6:0]  dist_track,
  input  logic [11:0] dist_sum,
  output logic [50:0] state
);

  assign state = {near_valid, near_valid ? {near_track, near_dx, near_dy} : 29'd0,
                  dist_valid, dist_valid ? {dist_track, dist_sum} : 19'd0};

endmodule

module gate_state (
  input  logic        gate_valid,
  input  logic [63:0] gate_record,
  input  logic [10:0] gate_abs_x,
  input  logic [10:0] gate_abs_y,
  output logic [86:0] state
);

  assign state = {gate_valid, gate_valid ? {gate_record, gate_abs_x, gate_abs_y} : 86'd0};

endmodule

bind lpd_sram_1p capture_state #(.BITS (BITS)) u_capture (.*, .state ());
bind lpd_tracker match_state u_match (.*, .state ());
bind lpd_pair_builder gate_state u_gate (.*, .state ());
