// One scoring lane
//
// A lane holds one pair's 16 features and meets the 64 trees as they pass on
// the broadcast word, starting at whichever tree comes next. Each tree takes
// three stages: the four level compares give a leaf number, the leaf is
// picked from the leaves that arrive one cycle after their levels, and the
// leaf is added to the score. A new pair can load in the cycle of the last
// compare, so a busy lane never idles.

module lpd_tree_lane (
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

  logic         lane_clk;
  logic         busy;
  logic [5:0]   tree_count;
  logic [191:0] features;
  logic [27:0]  ids;
  logic [3:0]   leaf_number;

  logic         compare_valid;
  logic         compare_first;
  logic         compare_last;
  logic [3:0]   compare_leaf;
  logic         leaf_valid;
  logic         leaf_first;
  logic         leaf_last;
  logic [13:0]  leaf_value;
  logic [19:0]  total;
  logic [19:0]  sum;

  assign free = !busy || tree_count == 6'd63;
  assign idle = !busy && !compare_valid && !leaf_valid;

  // The gate is also open during reset, because a reset held low from
  // power-up has no falling edge and the lane would otherwise keep its start
  // state.
  lpd_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (!rst_n || load || !idle),
    .test_en   (test_en),
    .gated_clk (lane_clk)
  );

  // pair and tree count
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tree_count <= 6'd0;
    end else if (load) begin
      busy <= 1'b1;
      tree_count <= 6'd0;
    end else if (busy) begin
      tree_count <= tree_count + 6'd1;
      if (tree_count == 6'd63)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (load) begin
      features <= load_features;
      ids <= load_ids;
    end
  end

  // level compares, level d gives leaf bit 3-d
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      leaf_number[3-d] = features[12*levels[16*d+12 +: 4] +: 12] >= levels[16*d +: 12];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
      compare_last <= 1'b0;
      compare_leaf <= 4'd0;
    end else begin
      compare_valid <= busy;
      compare_first <= tree_count == 6'd0;
      compare_last <= tree_count == 6'd63;
      compare_leaf <= leaf_number;
    end
  end

  // The ids move on at the last compare, because the next pair may load in
  // the same cycle.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_ids <= 28'd0;
    end else if (busy && tree_count == 6'd63) begin
      score_ids <= ids;
    end
  end

  // leaf pick
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      leaf_first <= 1'b0;
      leaf_last <= 1'b0;
      leaf_value <= 14'd0;
    end else begin
      leaf_valid <= compare_valid;
      leaf_first <= compare_first;
      leaf_last <= compare_last;
      leaf_value <= leaves[16*compare_leaf +: 14];
    end
  end

  // score accumulate, 20 bits never overflow for 64 leaves of 14 bits
  assign sum = (leaf_first ? 20'd0 : total) + {{6{leaf_value[13]}}, leaf_value};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 20'd0;
    end else if (leaf_valid) begin
      total <= sum;
    end
  end

  assign score_valid = leaf_valid && leaf_last;
  assign score = sum;

endmodule
