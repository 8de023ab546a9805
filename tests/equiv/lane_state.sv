// A lane's registers, each pipeline stage's fields only while that stage is valid
//
// The proof of mutant 18 compares this state as well as the lane's outputs. It is the invariant that makes
// the equivalence inductive: a lane clocked while idle changes only fields that no later stage reads.

module lane_state (
  input  logic         busy,
  input  logic [5:0]   tree_count,
  input  logic [191:0] features,
  input  logic [27:0]  ids,
  input  logic [27:0]  score_ids,
  input  logic [19:0]  total,
  input  logic         compare_valid,
  input  logic         compare_first,
  input  logic         compare_last,
  input  logic [3:0]   compare_leaf,
  input  logic         leaf_valid,
  input  logic         leaf_first,
  input  logic         leaf_last,
  input  logic [13:0]  leaf_value,
  output logic [298:0] state
);

  assign state = {busy, tree_count, features, ids, score_ids, total, compare_valid, leaf_valid,
                  compare_valid ? {compare_first, compare_last, compare_leaf} : 6'd0,
                  leaf_valid ? {leaf_first, leaf_last, leaf_value} : 16'd0};

endmodule

bind lpd_tree_lane lane_state u_state (.*, .state ());
