// Tree store and scoring lanes
//
// While a frame is scored we read one tree a cycle from TR0 to TR4, tree by
// tree in a circle, and broadcast the 320-bit word to every lane through a
// register at the tree store's west face and one at the centre of the lanes.
// TR0 holds the levels and is read one cycle ahead of TR1 to TR4, so a lane
// finds a tree's leaves on the word one cycle after its levels. Pairs go to
// the lowest free lane while the result output has room for their records.
// When the lanes are idle the tree store belongs to the register load path.

module lpd_tree_lanes #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // pair builder
  input  logic         scoring_active,
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [191:0] pair_features,
  input  logic [27:0]  pair_ids,
  input  logic         pair_first,
  output logic         lanes_idle,

  // result output
  input  logic         result_room,
  output logic         pair_issue,
  output logic         score_valid,
  output logic [19:0]  score,
  output logic [27:0]  score_ids,
  input  logic         cnt_frames_done,
  output logic [19:0]  score_cycles,

  // tree store access from the registers
  input  logic         tree_req,
  input  logic         tree_we,
  input  logic [5:0]   tree_index,
  input  logic [3:0]   tree_word,
  input  logic [31:0]  tree_wdata,
  input  logic [3:0]   tree_wstrb,
  output logic         tree_ack,
  output logic [31:0]  tree_rdata,

  // memory BIST, TR0 to TR4
  input  logic         bist_en,
  input  logic         bist_start,
  output logic [4:0]   bist_done,
  output logic [4:0]   bist_fail
);

  logic [5:0]   level_address;
  logic [5:0]   leaf_address;
  logic         leaf_run;
  logic [2:0]   host_macro;
  logic [31:0]  host_bytes;
  logic [63:0]  host_mask;
  logic [4:0]   macro_en;
  logic [5:0]   macro_address [5];
  logic [63:0]  macro_rdata [5];
  logic [2:0]   host_valid;
  logic [2:0]   host_read;
  logic [3:0]   host_word [3];

  logic         word_clk;
  logic [4:0]   level_pipe;
  logic [319:0] west_word;
  logic [319:0] centre_word;
  logic         centre_valid;

  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_score_valid;
  logic [19:0]      lane_score [LANES];
  logic [27:0]      lane_score_ids [LANES];
  logic [LANES-1:0] lower_free;
  logic             any_valid;
  logic [19:0]      any_score;
  logic [27:0]      any_ids;

  logic         timing;
  logic [19:0]  elapsed;
  logic [19:0]  elapsed_last;

  // tree store

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_address <= 6'd0;
      leaf_address <= 6'd0;
      leaf_run <= 1'b0;
    end else begin
      if (scoring_active)
        level_address <= level_address + 6'd1;
      leaf_address <= level_address;
      leaf_run <= scoring_active;
    end
  end

  // Word w of a tree is macro w/2, half w mod 2, with the byte strobes.
  assign host_macro = tree_word[3:1];

  always_comb begin
    for (int b = 0; b < 4; b++)
      host_bytes[8*b +: 8] = {8{tree_wstrb[b]}};
  end

  assign host_mask = tree_word[0] ? {host_bytes, 32'd0} : {32'd0, host_bytes};

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      macro_en[m] = (m == 0) ? scoring_active : leaf_run;
      macro_address[m] = (m == 0) ? level_address : leaf_address;
      if (tree_req) begin
        macro_en[m] = host_macro == 3'(m);
        macro_address[m] = tree_index;
      end
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_macro
    lpd_sram_1p #(
      .WORDS (64),
      .BITS  (64)
    ) u_tr (
      .clk        (clk),
      .rst_n      (rst_n),
      .en         (macro_en[m]),
      .we         (tree_req && tree_we),
      .addr       (macro_address[m]),
      .wdata      ({tree_wdata, tree_wdata}),
      .wmask      (host_mask),
      .rdata      (macro_rdata[m]),
      .bist_en    (bist_en),
      .bist_start (bist_start),
      .bist_done  (bist_done[m]),
      .bist_fail  (bist_fail[m])
    );
  end

  // register access: a read's data is captured three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 3'd0;
      host_read <= 3'd0;
      host_word[0] <= 4'd0;
      host_word[1] <= 4'd0;
      host_word[2] <= 4'd0;
    end else begin
      host_valid <= {host_valid[1:0], tree_req};
      host_read <= {host_read[1:0], tree_req && !tree_we};
      host_word[0] <= tree_word;
      host_word[1] <= host_word[0];
      host_word[2] <= host_word[1];
    end
  end

  assign tree_ack = host_valid[2];

  always_comb begin
    tree_rdata = 32'd0;
    for (int m = 0; m < 5; m++) begin
      if (host_read[2] && host_word[2][3:1] == 3'(m))
        tree_rdata = host_word[2][0] ? macro_rdata[m][63:32] : macro_rdata[m][31:0];
    end
  end

  // word broadcast: capture at the macros, west face, lane centre

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_pipe <= 5'd0;
    end else begin
      level_pipe <= {level_pipe[3:0], scoring_active};
    end
  end

  assign centre_valid = level_pipe[4];

  lpd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (scoring_active || level_pipe != 5'd0),
    .test_en   (test_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int m = 0; m < 5; m++)
      west_word[64*m +: 64] <= macro_rdata[m];
    centre_word <= west_word;
  end

  // lanes

  assign lower_free[0] = 1'b0;

  for (genvar l = 1; l < LANES; l++) begin : g_lower
    assign lower_free[l] = lower_free[l-1] || lane_free[l-1];
  end

  assign pair_ready = centre_valid && result_room && |lane_free;
  assign pair_issue = pair_valid && pair_ready;
  assign lane_load = {LANES{pair_issue}} & lane_free & ~lower_free;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lpd_tree_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_en       (test_en),
      .load          (lane_load[l]),
      .load_features (pair_features),
      .load_ids      (pair_ids),
      .levels        (centre_word[63:0]),
      .leaves        (centre_word[319:64]),
      .free          (lane_free[l]),
      .idle          (lane_idle[l]),
      .score_valid   (lane_score_valid[l]),
      .score         (lane_score[l]),
      .score_ids     (lane_score_ids[l])
    );
  end

  // at most one lane finishes a pair in a cycle
  always_comb begin
    any_valid = 1'b0;
    any_score = 20'd0;
    any_ids = 28'd0;
    for (int l = 0; l < LANES; l++) begin
      any_valid = any_valid | lane_score_valid[l];
      any_score = any_score | (lane_score[l] & {20{lane_score_valid[l]}});
      any_ids = any_ids | (lane_score_ids[l] & {28{lane_score_valid[l]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score <= 20'd0;
      score_ids <= 28'd0;
    end else begin
      score_valid <= any_valid;
      if (any_valid) begin
        score <= any_score;
        score_ids <= any_ids;
      end
    end
  end

  assign lanes_idle = &lane_idle && !score_valid;

  // SCORE_CYCLES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= 1'b0;
      elapsed <= 20'd0;
      elapsed_last <= 20'd0;
      score_cycles <= 20'd0;
    end else begin
      if (pair_issue && pair_first) begin
        timing <= 1'b1;
        elapsed <= 20'd1;
      end else if (timing && elapsed != 20'hfffff) begin
        elapsed <= elapsed + 20'd1;
      end
      if (score_valid)
        elapsed_last <= elapsed;
      if (cnt_frames_done) begin
        timing <= 1'b0;
        score_cycles <= timing ? elapsed_last : 20'd0;
      end
    end
  end

endmodule
