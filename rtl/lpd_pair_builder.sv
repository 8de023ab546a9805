// Candidate pairs and their features
//
// We walk the frame's records as (i, i+1 .. n-1) rows, reading one TS record
// a cycle and testing it against record i with the PAIR_DX and PAIR_DY gate.
// Candidates, and each row's record i, wait in a short queue for their two TH
// reads (the record's own entry for its age, the entry of frame F-3 for its
// old position). A finished record i is kept for its row, and each candidate
// k is ordered by cx with it and turned into 16 features for the lanes.
// TS reads are issued only against queue space, so nothing read is dropped.

module lpd_pair_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // tracker
  input  logic         pairs_request,
  input  logic         pairs_bank,
  input  logic [7:0]   pairs_count,
  input  logic [15:0]  pairs_frame,
  input  logic [10:0]  pairs_dx,
  input  logic [10:0]  pairs_dy,
  input  logic [19:0]  pairs_threshold,
  output logic         pairs_start,
  output logic         pairs_fetched,
  output logic         pb_ts_req,
  output logic [7:0]   pb_ts_addr,
  input  logic         pb_ts_gnt,
  input  logic [63:0]  ts_rdata,
  output logic         pb_th_req,
  output logic [8:0]   pb_th_addr,
  // bits 63 to 40 of a history entry are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  th_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // tree lanes
  output logic         scoring_active,
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [191:0] pair_features,
  output logic [27:0]  pair_ids,
  output logic         pair_first,
  input  logic         lanes_idle,

  // result output
  output logic         frame_end,
  output logic [15:0]  frame_number,
  output logic [19:0]  score_threshold,
  input  logic         cnt_frames_done,

  // status
  output logic         cnt_pairs_dropped,
  output logic [7:0]   last_blobs,
  output logic [12:0]  last_pairs
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [12:0] PAIR_LIMIT = 13'd4096;

  typedef enum logic [2:0] {
    P_IDLE,
    P_FETCH,
    P_DRAIN,
    P_END
  } frame_state_t;

  frame_state_t frame_state;

  logic        pair_clk;
  logic        bank;
  logic [7:0]  record_count;
  logic [10:0] gate_dx;
  logic [10:0] gate_dy;
  logic [12:0] pair_count;
  logic        fetch_idle;

  logic       scan_done;
  logic       scan_row_start;
  logic [6:0] scan_i;
  logic [6:0] scan_k;
  logic       scan_issue;
  logic [2:0] scan_in_flight;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  logic [2:0]  read_valid;
  logic [2:0]  read_row;
  logic [6:0]  read_index [3];
  logic        read_data;
  logic [10:0] row_cx;
  logic [10:0] row_cy;
  logic [10:0] diff_x;
  logic [10:0] diff_y;

  logic        gate_valid;
  logic        gate_row;
  logic [6:0]  gate_index;
  logic [63:0] gate_record;
  logic [10:0] gate_abs_x;
  logic [10:0] gate_abs_y;
  logic        gate_pass;

  logic [71:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [71:0] queue_head;

  logic        f1_valid;
  logic        f1_free;
  logic        f1_move;
  logic [3:0]  history_step;
  logic        history_row;
  logic [6:0]  history_index;
  logic [63:0] history_record;
  logic        history_swap;
  logic        history_aged;
  logic [15:0] frame_minus_3;
  logic [11:0] motion_x;
  logic [11:0] motion_y;
  logic        motion_used;
  logic [23:0] motion_feature;

  logic [63:0] row_record;
  logic [23:0] row_motion;

  logic [63:7] f1_a;
  logic [63:7] f1_b;
  logic [23:0] f1_a_motion;
  logic [23:0] f1_b_motion;
  logic [13:0] f1_index;
  logic [13:0] f1_track;
  logic        first_pending;

  logic [6:0]  row_index;
  logic [10:0] cx_a;
  logic [10:0] cx_b;
  logic [10:0] cy_a;
  logic [10:0] cy_b;
  logic [10:0] area_a;
  logic [10:0] area_b;
  logic [5:0]  height_a;
  logic [5:0]  height_b;
  logic [9:0]  peak_a;
  logic [9:0]  peak_b;
  logic [3:0]  red_a;
  logic [3:0]  red_b;
  logic [11:0] feature [16];
  logic [191:0] feature_word;

  // frame control

  assign pairs_start = frame_state == P_IDLE && pairs_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= P_IDLE;
      scoring_active <= 1'b0;
      pairs_fetched <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      pairs_fetched <= 1'b0;
      frame_end <= 1'b0;
      case (frame_state)
        P_IDLE:
          if (pairs_request) begin
            frame_state <= P_FETCH;
            scoring_active <= 1'b1;
          end
        P_FETCH:
          if (fetch_idle) begin
            frame_state <= P_DRAIN;
            pairs_fetched <= 1'b1;
          end
        P_DRAIN:
          if (!f1_valid && !pair_valid && lanes_idle) begin
            frame_state <= P_END;
            frame_end <= 1'b1;
            scoring_active <= 1'b0;
          end
        P_END:
          if (cnt_frames_done)
            frame_state <= P_IDLE;
        default:
          frame_state <= P_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_blobs <= 8'd0;
      last_pairs <= 13'd0;
    end else if (frame_state == P_END && cnt_frames_done) begin
      last_blobs <= record_count;
      last_pairs <= pair_count;
    end
  end

  // The datapath below only runs while a frame is in the pair builder. The
  // gate is also open during reset, because a reset held low from power-up
  // has no falling edge and these flops would otherwise keep their start
  // values.
  lpd_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (!rst_n || frame_state != P_IDLE || pairs_request),
    .test_en   (test_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      record_count <= 8'd0;
      frame_number <= 16'd0;
      gate_dx <= 11'd0;
      gate_dy <= 11'd0;
      score_threshold <= 20'd0;
    end else if (pairs_start) begin
      bank <= pairs_bank;
      record_count <= pairs_count;
      frame_number <= pairs_frame;
      gate_dx <= pairs_dx;
      gate_dy <= pairs_dy;
      score_threshold <= pairs_threshold;
    end
  end

  // record scan: row i is its record i, then records i+1 to n-1

  assign scan_in_flight = 3'(read_valid[0]) + 3'(read_valid[1]) + 3'(read_valid[2]) + 3'(gate_valid);
  assign pb_ts_req = frame_state == P_FETCH && !scan_done
                     && 4'(scan_in_flight) + 4'(queue_count) < 4'(QUEUE_DEPTH);
  assign pb_ts_addr = {bank, scan_row_start ? scan_i : scan_k};
  assign scan_issue = pb_ts_req && pb_ts_gnt;

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b1;
      scan_row_start <= 1'b1;
      scan_i <= 7'd0;
      scan_k <= 7'd0;
    end else if (pairs_start) begin
      scan_done <= pairs_count < 8'd2;
      scan_row_start <= 1'b1;
      scan_i <= 7'd0;
      scan_k <= 7'd0;
    end else if (scan_issue) begin
      if (scan_row_start) begin
        scan_row_start <= 1'b0;
        scan_k <= scan_i + 7'd1;
      end else if ({1'b0, scan_k} == record_count - 8'd1) begin
        scan_row_start <= 1'b1;
        scan_i <= scan_i + 7'd1;
        if ({1'b0, scan_i} == record_count - 8'd2)
          scan_done <= 1'b1;
      end else begin
        scan_k <= scan_k + 7'd1;
      end
    end
  end

  // read tags: a read granted in cycle t has its data in cycle t+3
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_row <= 3'd0;
      read_index[0] <= 7'd0;
      read_index[1] <= 7'd0;
      read_index[2] <= 7'd0;
    end else begin
      read_valid <= {read_valid[1:0], scan_issue};
      read_row <= {read_row[1:0], scan_row_start};
      read_index[0] <= pb_ts_addr[6:0];
      read_index[1] <= read_index[0];
      read_index[2] <= read_index[1];
    end
  end

  assign read_data = read_valid[2];

  // Record i is latched as soon as it arrives, one cycle ahead of k = i+1.
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_cx <= 11'd0;
      row_cy <= 11'd0;
    end else if (read_data && read_row[2]) begin
      row_cx <= ts_rdata[63:53];
      row_cy <= ts_rdata[52:42];
    end
  end

  assign diff_x = (row_cx >= ts_rdata[63:53]) ? row_cx - ts_rdata[63:53] : ts_rdata[63:53] - row_cx;
  assign diff_y = (row_cy >= ts_rdata[52:42]) ? row_cy - ts_rdata[52:42] : ts_rdata[52:42] - row_cy;

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
      gate_row <= 1'b0;
      gate_index <= 7'd0;
      gate_record <= 64'd0;
      gate_abs_x <= 11'd0;
      gate_abs_y <= 11'd0;
    end else begin
      gate_valid <= read_data;
      gate_row <= read_row[2];
      gate_index <= read_index[2];
      gate_record <= ts_rdata;
      gate_abs_x <= diff_x;
      gate_abs_y <= diff_y;
    end
  end

  // candidate gate and the 4,096 limit
  assign gate_pass = gate_abs_x <= gate_dx && gate_abs_y <= gate_dy;
  assign queue_push = gate_valid && (gate_row || (gate_pass && pair_count != PAIR_LIMIT));

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 13'd0;
      cnt_pairs_dropped <= 1'b0;
    end else begin
      cnt_pairs_dropped <= gate_valid && !gate_row && gate_pass && pair_count == PAIR_LIMIT;
      if (pairs_start)
        pair_count <= 13'd0;
      else if (gate_valid && !gate_row && gate_pass && pair_count != PAIR_LIMIT)
        pair_count <= pair_count + 13'd1;
    end
  end

  // queue of records waiting for their history

  assign queue_head = queue_entry[queue_read];

  always_ff @(posedge pair_clk) begin
    if (queue_push)
      queue_entry[queue_write] <= {gate_row, gate_index, gate_record};
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // history reads, one record at a time: own entry, then the F-3 entry

  assign queue_pop = history_step == 4'd0 && queue_count != 3'd0 && f1_free;
  assign frame_minus_3 = frame_number - 16'd3;

  // steps after a pop: old entry read, wait, own entry data, old entry data
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_step <= 4'd0;
    end else begin
      history_step <= {history_step[2:0], queue_pop};
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_row <= 1'b0;
      history_index <= 7'd0;
      history_record <= 64'd0;
      history_swap <= 1'b0;
    end else if (queue_pop) begin
      history_row <= queue_head[71];
      history_index <= queue_head[70:64];
      history_record <= queue_head[63:0];
      history_swap <= queue_head[63:53] < row_record[63:53];
    end
  end

  always_comb begin
    pb_th_req = 1'b0;
    pb_th_addr = {queue_head[6:0], frame_number[1:0]};
    if (queue_pop) begin
      pb_th_req = 1'b1;
    end else if (history_step[0]) begin
      pb_th_req = 1'b1;
      pb_th_addr = {history_record[6:0], frame_minus_3[1:0]};
    end
  end

  // own entry data at step 2, the F-3 entry at step 3
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_aged <= 1'b0;
    end else if (history_step[2]) begin
      history_aged <= th_rdata[23:22] == 2'd3;
    end
  end

  assign motion_used = history_aged && th_rdata[39:24] == frame_minus_3;
  assign motion_x = {1'b0, history_record[63:53]} - {1'b0, th_rdata[10:0]};
  assign motion_y = {1'b0, history_record[52:42]} - {1'b0, th_rdata[21:11]};
  // adding 2048 to a 12-bit signed motion flips its sign bit
  assign motion_feature = motion_used ? {!motion_y[11], motion_y[10:0], !motion_x[11], motion_x[10:0]}
                                      : {12'd2048, 12'd2048};

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_record <= 64'd0;
      row_motion <= 24'd0;
    end else if (history_step[3] && history_row) begin
      row_record <= history_record;
      row_motion <= motion_feature;
    end
  end

  assign fetch_idle = scan_done && read_valid == 3'd0 && !gate_valid && queue_count == 3'd0
                      && history_step == 4'd0;

  // ordered pair: a has the smaller cx, record i on a tie

  assign f1_move = f1_valid && (!pair_valid || pair_ready);
  // Only an empty stage lets the next record in, so that pair_ready from the
  // lanes does not reach the TH port in the same cycle.
  assign f1_free = !f1_valid;

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (history_step[3] && !history_row) begin
      f1_valid <= 1'b1;
    end else if (f1_move) begin
      f1_valid <= 1'b0;
    end
  end

  always_ff @(posedge pair_clk) begin
    if (history_step[3] && !history_row) begin
      f1_a <= history_swap ? history_record[63:7] : row_record[63:7];
      f1_b <= history_swap ? row_record[63:7] : history_record[63:7];
      f1_a_motion <= history_swap ? motion_feature : row_motion;
      f1_b_motion <= history_swap ? row_motion : motion_feature;
      f1_index <= {row_index, history_index};
      f1_track <= {row_record[6:0], history_record[6:0]};
    end
  end

  // features

  // index of the row that the history stage is serving
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= 7'd0;
    end else if (history_step[3] && history_row) begin
      row_index <= history_index;
    end
  end

  assign cx_a = f1_a[63:53];
  assign cx_b = f1_b[63:53];
  assign cy_a = f1_a[52:42];
  assign cy_b = f1_b[52:42];
  assign area_a = f1_a[41:31];
  assign area_b = f1_b[41:31];
  assign height_a = f1_a[30:25];
  assign height_b = f1_b[30:25];
  assign peak_a = f1_a[24:15];
  assign peak_b = f1_b[24:15];
  assign red_a = f1_a[14:11];
  assign red_b = f1_b[14:11];

  assign feature[0] = 12'((area_a < area_b) ? area_a : area_b);
  assign feature[1] = 12'((area_a >= area_b) ? area_a - area_b : area_b - area_a);
  assign feature[2] = 12'(height_a);
  assign feature[3] = {6'd0, (height_a >= height_b) ? height_a - height_b : height_b - height_a};
  assign feature[4] = 12'(peak_a);
  assign feature[5] = {2'd0, (peak_a >= peak_b) ? peak_a - peak_b : peak_b - peak_a};
  assign feature[6] = {4'd0, red_a, red_b};
  assign feature[7] = {8'd0, (red_a >= red_b) ? red_a - red_b : red_b - red_a};
  assign feature[8] = 12'(cx_b - cx_a);
  assign feature[9] = 12'((cy_a >= cy_b) ? cy_a - cy_b : cy_b - cy_a);
  assign feature[10] = 12'(({1'b0, cy_a} + {1'b0, cy_b}) >> 1);
  assign feature[11] = {4'd0, f1_a[10:8], f1_b[10:8], f1_a[7], f1_b[7]};
  assign feature[12] = f1_a_motion[11:0];
  assign feature[13] = f1_a_motion[23:12];
  assign feature[14] = f1_b_motion[11:0];
  assign feature[15] = f1_b_motion[23:12];

  always_comb begin
    for (int f = 0; f < 16; f++)
      feature_word[12*f +: 12] = feature[f];
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (pairs_start)
        first_pending <= 1'b1;
      else if (f1_move)
        first_pending <= 1'b0;
      if (f1_move) begin
        pair_valid <= 1'b1;
        pair_first <= first_pending;
      end else if (pair_ready) begin
        pair_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    if (f1_move) begin
      pair_features <= feature_word;
      pair_ids <= {f1_index, f1_track};
    end
  end

endmodule
