// One scoring lane as lpd_tree_lanes reads it: the score and its pair's ids count only with score_valid

module lane_outputs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         load,
  input  logic [191:0] load_features,
  input  logic [27:0]  load_ids,
  input  logic [63:0]  levels,
  input  logic [255:0] leaves,
  output logic         free,
  output logic         idle,
  output logic         score_valid,
  output logic [19:0]  score,
  output logic [27:0]  score_ids
);

  logic [19:0] lane_score;
  logic [27:0] lane_score_ids;

  lpd_tree_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .load          (load),
    .load_features (load_features),
    .load_ids      (load_ids),
    .levels        (levels),
    .leaves        (leaves),
    .free          (free),
    .idle          (idle),
    .score_valid   (score_valid),
    .score         (lane_score),
    .score_ids     (lane_score_ids)
  );

  assign score = lane_score & {20{score_valid}};
  assign score_ids = lane_score_ids & {28{score_valid}};

endmodule
