// Blob records, frame banks and track matching
//
// Each finished blob that passes MIN_AREA becomes a 64-bit record, computed
// in two stages and written into its frame's TS bank. After the
// frame's last blob, and once the previous frame's pair builder has finished
// its reads, we match the records greedily against the previous frame's,
// write the track numbers back into TS and the history entries into TH, and
// offer the frame to the pair builder. We also decide which bank the next
// frame takes and when a bank is free again.

module lpd_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // front end
  input  logic         fe_frame_accept,
  input  logic [11:0]  fc_min_area,
  input  logic [11:0]  fc_match_dist,
  input  logic [10:0]  fc_pair_dx,
  input  logic [10:0]  fc_pair_dy,
  input  logic [19:0]  fc_score_threshold,
  output logic         bank_free,

  // labeler
  input  logic         lab_frame_start,
  input  logic         blob_valid,
  // peak10 drops the two low bits of the peak
  // verilator lint_off UNUSEDSIGNAL
  input  logic [159:0] blob_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic         blob_ready,
  input  logic         lab_frame_end,
  input  logic         lab_frame_abort,

  // pair builder
  output logic         pairs_request,
  output logic         pairs_bank,
  output logic [7:0]   pairs_count,
  output logic [15:0]  pairs_frame,
  output logic [10:0]  pairs_dx,
  output logic [10:0]  pairs_dy,
  output logic [19:0]  pairs_threshold,
  input  logic         pairs_start,
  input  logic         pairs_fetched,
  input  logic         pb_ts_req,
  input  logic [7:0]   pb_ts_addr,
  output logic         pb_ts_gnt,
  input  logic         pb_th_req,
  input  logic [8:0]   pb_th_addr,
  output logic [63:0]  ts_rdata,
  output logic [63:0]  th_rdata,

  // result output
  input  logic         cnt_frames_done,

  // status
  output logic         core_idle,
  output logic         tail_active,
  output logic         cnt_blobs_dropped,

  // memory BIST, TS then TH
  input  logic         bist_en,
  input  logic         bist_start,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_fail
);

  // frames and banks

  logic       newest_bank;
  logic [1:0] bank_busy;
  logic [1:0] bank_scored;
  logic [1:0] bank_matched;
  logic [1:0] pending_count;
  logic [1:0] pending_bank;
  logic       pending_pop;
  logic       head_bank;
  logic       labeling;
  logic       label_bank;
  logic       pb_active;
  logic       pb_fetching;
  logic       pb_bank;
  logic       tail_take;
  logic       tail_push;
  logic [1:0] tail_count;
  logic       match_finish;
  logic       prev_valid;
  logic       prev_bank;
  logic [7:0] prev_count;

  assign head_bank = pending_bank[0];
  assign pending_pop = (lab_frame_end || lab_frame_abort) && pending_count != 2'd0;
  // An acceptance reaches newest_bank and bank_busy one cycle after
  // fe_frame_accept, so a first pixel in that cycle is judged on the bank that
  // the acceptance leaves for the next frame.
  assign bank_free = fe_frame_accept ? !bank_busy[newest_bank] : !bank_busy[!newest_bank];

  // accepted frames that the labeler has not closed yet, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      pending_bank <= 2'b00;
    end else begin
      if (pending_pop && fe_frame_accept) begin
        pending_bank[0] <= (pending_count == 2'd1) ? !newest_bank : pending_bank[1];
        pending_bank[1] <= !newest_bank;
      end else if (pending_pop) begin
        pending_bank[0] <= pending_bank[1];
        pending_count <= pending_count - 2'd1;
      end else if (fe_frame_accept) begin
        pending_bank[pending_count[0]] <= !newest_bank;
        pending_count <= pending_count + 2'd1;
      end
    end
  end

  // An aborted newest frame hands its bank back to the next frame, so that
  // the previous processed frame keeps its bank for the next matching.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_bank <= 1'b1;
    end else if (fe_frame_accept) begin
      newest_bank <= !newest_bank;
    end else if (lab_frame_abort && pending_count == 2'd1) begin
      newest_bank <= !newest_bank;
    end
  end

  // A bank is free once its pairs are scored and the next frame has matched
  // against it, or at once when its frame is aborted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      bank_scored <= 2'b00;
      bank_matched <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fe_frame_accept && b == int'(!newest_bank)) begin
          bank_busy[b] <= 1'b1;
          bank_scored[b] <= 1'b0;
          bank_matched[b] <= 1'b0;
        end else if (pending_pop && lab_frame_abort && b == int'(head_bank)) begin
          bank_busy[b] <= 1'b0;
        end else if (bank_scored[b] && bank_matched[b]) begin
          bank_busy[b] <= 1'b0;
          bank_scored[b] <= 1'b0;
          bank_matched[b] <= 1'b0;
        end else begin
          if (cnt_frames_done && b == int'(pb_bank))
            bank_scored[b] <= 1'b1;
          if (match_finish && prev_valid && b == int'(prev_bank))
            bank_matched[b] <= 1'b1;
        end
      end
    end
  end

  // labeling copy and record count

  logic [11:0] label_min_area;
  logic [11:0] label_match_dist;
  logic [10:0] label_pair_dx;
  logic [10:0] label_pair_dy;
  logic [19:0] label_threshold;
  logic [7:0]  record_count;
  logic [7:0]  record_count_next;
  logic        blob_take;
  logic        blob_large;
  logic        blob_keep;

  assign blob_take = blob_valid && blob_ready && labeling;
  assign blob_large = blob_desc[11:0] >= label_min_area;
  assign blob_keep = blob_take && blob_large && !record_count[7];
  assign record_count_next = blob_keep ? record_count + 8'd1 : record_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_blobs_dropped <= 1'b0;
    end else begin
      cnt_blobs_dropped <= blob_take && blob_large && record_count[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labeling <= 1'b0;
      label_bank <= 1'b0;
      record_count <= 8'd0;
      label_min_area <= 12'd0;
      label_match_dist <= 12'd0;
      label_pair_dx <= 11'd0;
      label_pair_dy <= 11'd0;
      label_threshold <= 20'd0;
    end else if (lab_frame_start) begin
      labeling <= 1'b1;
      label_bank <= head_bank;
      record_count <= 8'd0;
      label_min_area <= fc_min_area;
      label_match_dist <= fc_match_dist;
      label_pair_dx <= fc_pair_dx;
      label_pair_dy <= fc_pair_dy;
      label_threshold <= fc_score_threshold;
    end else begin
      record_count <= record_count_next;
      if (lab_frame_end || lab_frame_abort)
        labeling <= 1'b0;
    end
  end

  // Tail copies of ended frames, oldest first. The oldest is matched and
  // leaves when the pair builder takes it. Two can wait only after a core
  // reset, when the second frame finds the other bank unused.
  logic        tail_bank [2];
  logic [7:0]  tail_records [2];
  logic [11:0] tail_match_dist [2];
  logic [10:0] tail_pair_dx [2];
  logic [10:0] tail_pair_dy [2];
  logic [19:0] tail_threshold [2];
  logic        tail_slot;

  assign tail_push = lab_frame_end && labeling;
  assign tail_slot = tail_count[1] || (tail_count[0] && !pairs_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= 2'd0;
    end else begin
      tail_count <= tail_count + 2'(tail_push) - 2'(pairs_start);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        tail_bank[e] <= 1'b0;
        tail_records[e] <= 8'd0;
        tail_match_dist[e] <= 12'd0;
        tail_pair_dx[e] <= 11'd0;
        tail_pair_dy[e] <= 11'd0;
        tail_threshold[e] <= 20'd0;
      end
    end else begin
      if (pairs_start) begin
        tail_bank[0] <= tail_bank[1];
        tail_records[0] <= tail_records[1];
        tail_match_dist[0] <= tail_match_dist[1];
        tail_pair_dx[0] <= tail_pair_dx[1];
        tail_pair_dy[0] <= tail_pair_dy[1];
        tail_threshold[0] <= tail_threshold[1];
      end
      if (tail_push) begin
        tail_bank[tail_slot] <= label_bank;
        tail_records[tail_slot] <= record_count_next;
        tail_match_dist[tail_slot] <= label_match_dist;
        tail_pair_dx[tail_slot] <= label_pair_dx;
        tail_pair_dy[tail_slot] <= label_pair_dy;
        tail_threshold[tail_slot] <= label_threshold;
      end
    end
  end

  // record computation
  // One division step runs as the blob is taken and two in each later cycle,
  // in an early and a late stage of three cycles each, and the late stage
  // writes the record in its third cycle. A blob is taken every third cycle,
  // as fast as the labeler's two finished-blob slots can hand them over.

  typedef struct packed {
    logic        bank;
    logic [6:0]  index;
    logic        divide;
    logic [10:0] mid_x;
    logic [10:0] mid_y;
    logic [10:0] area;
    logic [5:0]  height;
    logic [9:0]  peak10;
    logic [2:0]  levels;
    logic        white;
  } record_fields_t;

  logic [11:0] blob_a1;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] blob_mid_x_sum;
  logic [11:0] blob_mid_y_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0] blob_span_y;
  logic [12:0] blob_twice_a2;
  logic [12:0] blob_twice_a3;
  logic [12:0] blob_twice_a4;
  logic [12:0] blob_twice_white;
  record_fields_t blob_fields;

  // states of the x, y and red dividers: remainder, dividend and quotient bits
  logic [20:0] first_x;
  logic [20:0] first_y;
  logic [15:0] first_red;
  logic [20:0] early_next_x;
  logic [20:0] early_next_y;
  logic [15:0] early_next_red;
  // the remainders are not needed once the quotients are found
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0] late_next_x;
  logic [20:0] late_next_y;
  // verilator lint_on UNUSEDSIGNAL

  logic           early_valid;
  logic [1:0]     early_cycle;
  logic           early_last;
  logic [20:0]    early_state_x;
  logic [20:0]    early_state_y;
  logic [15:0]    early_state_red;
  logic [11:0]    early_divisor;
  logic           early_red_full;
  record_fields_t early_fields;

  logic           late_load;
  logic           late_valid;
  logic [1:0]     late_cycle;
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0]    late_state_x;
  logic [20:0]    late_state_y;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]     late_divisor;
  logic [3:0]     late_red4;
  record_fields_t late_fields;

  logic        record_write;
  logic [7:0]  record_addr;
  logic [63:0] record_word;
  logic [10:0] final_cx;
  logic [10:0] final_cy;

  assign blob_a1 = blob_desc[11:0];
  assign blob_mid_x_sum = {1'b0, blob_desc[52:42]} + {1'b0, blob_desc[63:53]};
  assign blob_mid_y_sum = {1'b0, blob_desc[74:64]} + {1'b0, blob_desc[85:75]};
  assign blob_span_y = blob_desc[85:75] - blob_desc[74:64];
  assign blob_twice_a2 = {2'b00, blob_desc[21:12], 1'b0};
  assign blob_twice_a3 = {2'b00, blob_desc[31:22], 1'b0};
  assign blob_twice_a4 = {2'b00, blob_desc[41:32], 1'b0};
  assign blob_twice_white = {2'b00, blob_desc[159:150], 1'b0};

  assign blob_fields.bank = label_bank;
  assign blob_fields.index = record_count[6:0];
  assign blob_fields.divide = blob_a1[11:10] == 2'b00;
  assign blob_fields.mid_x = blob_mid_x_sum[11:1];
  assign blob_fields.mid_y = blob_mid_y_sum[11:1];
  assign blob_fields.area = blob_a1[11] ? 11'h7ff : blob_a1[10:0];
  assign blob_fields.height = (blob_span_y >= 11'd62) ? 6'd63 : blob_span_y[5:0] + 6'd1;
  assign blob_fields.peak10 = blob_desc[139:130];
  assign blob_fields.levels = {blob_twice_a4 >= {1'b0, blob_a1},
                               blob_twice_a3 >= {1'b0, blob_a1},
                               blob_twice_a2 >= {1'b0, blob_a1}};
  assign blob_fields.white = blob_twice_white >= {1'b0, blob_a1};

  // centroids, valid while a1 <= 1023: one step as the blob is taken, six in
  // the early stage and four in the late one. A sum's upper ten bits are the
  // starting remainder, so the sum is its own starting state.
  lpd_divide_steps #(
    .DIVISOR_BITS  (10),
    .QUOTIENT_BITS (11),
    .STEPS         (1)
  ) u_first_x (
    .state      (blob_desc[106:86]),
    .divisor    (blob_a1[9:0]),
    .next_state (first_x)
  );

  lpd_divide_steps #(
    .DIVISOR_BITS  (10),
    .QUOTIENT_BITS (11),
    .STEPS         (1)
  ) u_first_y (
    .state      (blob_desc[127:107]),
    .divisor    (blob_a1[9:0]),
    .next_state (first_y)
  );

  lpd_divide_steps #(
    .DIVISOR_BITS  (10),
    .QUOTIENT_BITS (11),
    .STEPS         (2)
  ) u_early_x (
    .state      (early_state_x),
    .divisor    (early_divisor[9:0]),
    .next_state (early_next_x)
  );

  lpd_divide_steps #(
    .DIVISOR_BITS  (10),
    .QUOTIENT_BITS (11),
    .STEPS         (2)
  ) u_early_y (
    .state      (early_state_y),
    .divisor    (early_divisor[9:0]),
    .next_state (early_next_y)
  );

  lpd_divide_steps #(
    .DIVISOR_BITS  (10),
    .QUOTIENT_BITS (11),
    .STEPS         (2)
  ) u_late_x (
    .state      (late_state_x),
    .divisor    (late_divisor),
    .next_state (late_next_x)
  );

  lpd_divide_steps #(
    .DIVISOR_BITS  (10),
    .QUOTIENT_BITS (11),
    .STEPS         (2)
  ) u_late_y (
    .state      (late_state_y),
    .divisor    (late_divisor),
    .next_state (late_next_y)
  );

  // 16 * n_red / a1, valid while n_red < a1: one step as the blob is taken
  // and three in the early stage, starting from n_red as the remainder
  lpd_divide_steps #(
    .DIVISOR_BITS  (12),
    .QUOTIENT_BITS (4),
    .STEPS         (1)
  ) u_first_red (
    .state      ({2'b00, blob_desc[149:140], 4'd0}),
    .divisor    (blob_a1),
    .next_state (first_red)
  );

  lpd_divide_steps #(
    .DIVISOR_BITS  (12),
    .QUOTIENT_BITS (4),
    .STEPS         (1)
  ) u_early_red (
    .state      (early_state_red),
    .divisor    (early_divisor),
    .next_state (early_next_red)
  );

  // early stage: the blob's first three cycles after it is taken
  assign early_last = early_valid && early_cycle == 2'd2;
  assign blob_ready = !early_valid || early_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_cycle <= 2'd0;
    end else if (blob_keep) begin
      early_valid <= 1'b1;
      early_cycle <= 2'd0;
    end else if (early_valid) begin
      early_cycle <= early_cycle + 2'd1;
      if (early_last || lab_frame_abort)
        early_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_state_x <= 21'd0;
      early_state_y <= 21'd0;
      early_state_red <= 16'd0;
      early_divisor <= 12'd0;
      early_red_full <= 1'b0;
      early_fields <= '0;
    end else if (blob_keep) begin
      early_state_x <= first_x;
      early_state_y <= first_y;
      early_state_red <= first_red;
      early_divisor <= blob_a1;
      early_red_full <= {2'b00, blob_desc[149:140]} >= blob_a1;
      early_fields <= blob_fields;
    end else if (early_valid) begin
      early_state_x <= early_next_x;
      early_state_y <= early_next_y;
      early_state_red <= early_next_red;
    end
  end

  // late stage: the next three cycles, the last of which writes the record
  assign late_load = early_last && !lab_frame_abort;
  assign record_write = late_valid && late_cycle == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_cycle <= 2'd0;
    end else if (late_load) begin
      late_valid <= 1'b1;
      late_cycle <= 2'd0;
    end else if (late_valid) begin
      late_cycle <= late_cycle + 2'd1;
      if (record_write || lab_frame_abort)
        late_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_state_x <= 21'd0;
      late_state_y <= 21'd0;
      late_divisor <= 10'd0;
      late_red4 <= 4'd0;
      late_fields <= '0;
    end else if (late_load) begin
      late_state_x <= early_next_x;
      late_state_y <= early_next_y;
      late_divisor <= early_divisor[9:0];
      late_red4 <= early_red_full ? 4'd15 : early_next_red[3:0];
      late_fields <= early_fields;
    end else if (late_valid) begin
      late_state_x <= late_next_x;
      late_state_y <= late_next_y;
    end
  end

  assign final_cx = late_fields.divide ? late_state_x[10:0] : late_fields.mid_x;
  assign final_cy = late_fields.divide ? late_state_y[10:0] : late_fields.mid_y;
  assign record_addr = {late_fields.bank, late_fields.index};
  assign record_word = {final_cx, final_cy, late_fields.area, late_fields.height, late_fields.peak10,
                        late_red4, late_fields.levels, late_fields.white, 7'd0};

  // tail slot and matching

  typedef enum logic [3:0] {
    M_IDLE,
    M_WAIT,
    M_CUR_READ,
    M_CUR_WAIT,
    M_SCAN,
    M_DRAIN,
    M_AGE_READ,
    M_AGE_WAIT,
    M_WRITE,
    M_FREE_NEXT,
    M_FREE_READ,
    M_FREE_WAIT,
    M_FREE_FIND,
    M_READY
  } match_state_t;

  match_state_t match_state;

  logic        cur_bank;
  logic [7:0]  cur_count;
  logic [15:0] frame_counter;
  logic [15:0] frame_number;

  logic        match_clk;
  logic        match_clock_enable;
  logic        match_ts_req;
  logic        match_ts_we;
  logic [7:0]  match_ts_addr;
  logic        match_ts_gnt;
  logic        match_th_req;
  logic        match_th_we;
  logic [8:0]  match_th_addr;
  logic [63:0] match_th_wdata;

  logic        phase_free;
  logic [7:0]  match_index;
  logic [7:0]  scan_index;
  logic        scan_last;
  logic [63:7] cur_record;
  logic [10:0] cur_cx;
  logic [10:0] cur_cy;
  logic [127:0] claimed;
  logic [127:0] used;
  logic [127:0] matched;
  logic [6:0]  free_track;
  logic [6:0]  new_track;
  logic [1:0]  new_age;

  logic [2:0]  read_valid;
  logic [2:0]  read_scan;
  logic [6:0]  read_index [3];
  logic [2:0]  read_skip;
  logic        read_data;
  logic [2:0]  age_valid;

  logic        near_valid;
  logic        near_skip;
  logic [6:0]  near_index;
  logic [6:0]  near_track;
  logic [10:0] near_dx;
  logic [10:0] near_dy;
  logic        dist_valid;
  logic        dist_skip;
  logic [6:0]  dist_index;
  logic [6:0]  dist_track;
  logic [11:0] dist_sum;
  logic        best_valid;
  logic [11:0] best_dist;
  logic [6:0]  best_index;
  logic [6:0]  best_track;
  logic        match_ok;
  logic        match_scan;
  logic        scan_drained;
  logic        index_last;

  logic [10:0] scan_cx;
  logic [10:0] scan_cy;
  logic [10:0] diff_x;
  logic [10:0] diff_y;

  // the oldest ended frame may still have records in the record stages
  assign tail_take = match_state == M_IDLE && tail_count != 2'd0
                     && !(early_valid && early_fields.bank == tail_bank[0])
                     && !(late_valid && late_fields.bank == tail_bank[0]);
  assign cur_bank = tail_bank[0];
  assign cur_count = tail_records[0];
  assign match_finish = match_state == M_FREE_NEXT && match_index == cur_count;
  assign cur_cx = cur_record[63:53];
  assign cur_cy = cur_record[52:42];
  assign read_data = read_valid[2];
  assign scan_last = scan_index == prev_count - 8'd1;
  assign match_ok = best_valid && best_dist <= tail_match_dist[0];
  assign match_scan = prev_valid && prev_count != 8'd0 && cur_count != 8'd0;
  assign scan_drained = read_valid == 3'd0 && !near_valid && !dist_valid;
  assign index_last = match_index + 8'd1 == cur_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counter <= 16'd0;
      frame_number <= 16'd0;
    end else if (tail_take) begin
      frame_counter <= frame_counter + 16'd1;
      frame_number <= frame_counter;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
      prev_bank <= 1'b0;
      prev_count <= 8'd0;
    end else if (match_finish) begin
      prev_valid <= 1'b1;
      prev_bank <= cur_bank;
      prev_count <= cur_count;
    end
  end

  // frame handed to the pair builder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_active <= 1'b0;
      pb_fetching <= 1'b0;
      pb_bank <= 1'b0;
    end else if (pairs_start) begin
      pb_active <= 1'b1;
      pb_fetching <= 1'b1;
      pb_bank <= cur_bank;
    end else begin
      if (pairs_fetched)
        pb_fetching <= 1'b0;
      if (cnt_frames_done)
        pb_active <= 1'b0;
    end
  end

  assign pairs_request = match_state == M_READY;
  assign pairs_bank = cur_bank;
  assign pairs_count = cur_count;
  assign pairs_frame = frame_number;
  assign pairs_dx = tail_pair_dx[0];
  assign pairs_dy = tail_pair_dy[0];
  assign pairs_threshold = tail_threshold[0];

  // match state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_state <= M_IDLE;
    end else begin
      case (match_state)
        M_IDLE:
          if (tail_take)
            match_state <= M_WAIT;
        M_WAIT:
          if (!pb_fetching && match_scan)
            match_state <= M_CUR_READ;
          else if (!pb_fetching)
            match_state <= M_FREE_NEXT;
        M_CUR_READ:
          if (match_ts_gnt)
            match_state <= M_CUR_WAIT;
        M_CUR_WAIT:
          if (read_data)
            match_state <= M_SCAN;
        M_SCAN:
          if (match_ts_gnt && scan_last)
            match_state <= M_DRAIN;
        M_DRAIN:
          if (scan_drained && match_ok)
            match_state <= M_AGE_READ;
          else if (scan_drained && index_last)
            match_state <= M_FREE_NEXT;
          else if (scan_drained)
            match_state <= M_CUR_READ;
        M_AGE_READ:
          match_state <= M_AGE_WAIT;
        M_AGE_WAIT:
          if (age_valid[2])
            match_state <= M_WRITE;
        M_WRITE:
          if (match_ts_gnt && (phase_free || index_last))
            match_state <= M_FREE_NEXT;
          else if (match_ts_gnt)
            match_state <= M_CUR_READ;
        M_FREE_NEXT:
          if (match_index == cur_count)
            match_state <= M_READY;
          else if (!matched[match_index[6:0]])
            match_state <= M_FREE_READ;
        M_FREE_READ:
          if (match_ts_gnt)
            match_state <= M_FREE_WAIT;
        M_FREE_WAIT:
          if (read_data)
            match_state <= M_FREE_FIND;
        M_FREE_FIND:
          if (!used[free_track])
            match_state <= M_WRITE;
        M_READY:
          if (pairs_start)
            match_state <= M_IDLE;
        default:
          match_state <= M_IDLE;
      endcase
    end
  end

  // The matching datapath and its 128-entry vectors only run in the tail.
  // The gate is also open during reset, because a reset held low from
  // power-up has no falling edge and the vectors would otherwise keep their
  // start values.
  assign match_clock_enable = !rst_n || match_state != M_IDLE;

  lpd_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (match_clock_enable),
    .test_en   (test_en),
    .gated_clk (match_clk)
  );

  // record index, phase and vectors
  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_free <= 1'b0;
      match_index <= 8'd0;
      free_track <= 7'd0;
      claimed <= '0;
      used <= '0;
      matched <= '0;
      new_track <= 7'd0;
      new_age <= 2'd0;
    end else begin
      case (match_state)
        M_WAIT: begin
          phase_free <= !match_scan;
          match_index <= 8'd0;
          free_track <= 7'd0;
          claimed <= '0;
          used <= '0;
          matched <= '0;
        end
        M_DRAIN:
          if (scan_drained && !match_ok) begin
            match_index <= match_index + 8'd1;
            if (index_last) begin
              phase_free <= 1'b1;
              match_index <= 8'd0;
            end
          end
        M_AGE_WAIT:
          if (age_valid[2]) begin
            new_track <= best_track;
            new_age <= (th_rdata[23:22] == 2'd3) ? 2'd3 : th_rdata[23:22] + 2'd1;
            claimed[best_index] <= 1'b1;
            used[best_track] <= 1'b1;
            matched[match_index[6:0]] <= 1'b1;
          end
        M_WRITE:
          if (match_ts_gnt) begin
            match_index <= match_index + 8'd1;
            if (phase_free) begin
              free_track <= free_track + 7'd1;
            end else if (index_last) begin
              phase_free <= 1'b1;
              match_index <= 8'd0;
            end
          end
        M_FREE_NEXT:
          if (match_index != cur_count && matched[match_index[6:0]])
            match_index <= match_index + 8'd1;
        M_FREE_WAIT, M_FREE_FIND:
          if (used[free_track])
            free_track <= free_track + 7'd1;
          else if (match_state == M_FREE_FIND) begin
            new_track <= free_track;
            new_age <= 2'd0;
          end
        default: begin
        end
      endcase
    end
  end

  // current record
  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_record <= '0;
    end else if ((match_state == M_CUR_WAIT || match_state == M_FREE_WAIT) && read_data) begin
      cur_record <= ts_rdata[63:7];
    end
  end

  // previous record scan
  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= 8'd0;
    end else if (match_state == M_CUR_WAIT) begin
      scan_index <= 8'd0;
    end else if (match_state == M_SCAN && match_ts_gnt) begin
      scan_index <= scan_index + 8'd1;
    end
  end

  // TS read tags: a read granted in cycle t has its data in cycle t+3
  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_scan <= 3'd0;
      read_skip <= 3'd0;
      read_index[0] <= 7'd0;
      read_index[1] <= 7'd0;
      read_index[2] <= 7'd0;
      age_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], match_ts_gnt && !match_ts_we};
      read_scan <= {read_scan[1:0], match_state == M_SCAN};
      read_skip <= {read_skip[1:0], claimed[scan_index[6:0]]};
      read_index[0] <= scan_index[6:0];
      read_index[1] <= read_index[0];
      read_index[2] <= read_index[1];
      age_valid <= {age_valid[1:0], match_state == M_AGE_READ};
    end
  end

  // distance pipeline and the nearest unclaimed previous record
  assign scan_cx = ts_rdata[63:53];
  assign scan_cy = ts_rdata[52:42];
  assign diff_x = (cur_cx >= scan_cx) ? cur_cx - scan_cx : scan_cx - cur_cx;
  assign diff_y = (cur_cy >= scan_cy) ? cur_cy - scan_cy : scan_cy - cur_cy;

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_skip <= 1'b0;
      near_index <= 7'd0;
      near_track <= 7'd0;
      near_dx <= 11'd0;
      near_dy <= 11'd0;
      dist_valid <= 1'b0;
      dist_skip <= 1'b0;
      dist_index <= 7'd0;
      dist_track <= 7'd0;
      dist_sum <= 12'd0;
    end else begin
      near_valid <= read_data && read_scan[2];
      near_skip <= read_skip[2];
      near_index <= read_index[2];
      near_track <= ts_rdata[6:0];
      near_dx <= diff_x;
      near_dy <= diff_y;
      dist_valid <= near_valid;
      dist_skip <= near_skip;
      dist_index <= near_index;
      dist_track <= near_track;
      dist_sum <= {1'b0, near_dx} + {1'b0, near_dy};
    end
  end

  // lowest index wins a tie, so only a strictly smaller distance replaces
  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_dist <= 12'd0;
      best_index <= 7'd0;
      best_track <= 7'd0;
    end else if (match_state == M_CUR_WAIT) begin
      best_valid <= 1'b0;
    end else if (dist_valid && !dist_skip && (!best_valid || dist_sum < best_dist)) begin
      best_valid <= 1'b1;
      best_dist <= dist_sum;
      best_index <= dist_index;
      best_track <= dist_track;
    end
  end

  // matcher requests
  always_comb begin
    match_ts_req = 1'b0;
    match_ts_we = 1'b0;
    match_ts_addr = {cur_bank, match_index[6:0]};
    match_th_req = 1'b0;
    match_th_we = 1'b0;
    match_th_addr = {new_track, frame_number[1:0]};
    match_th_wdata = {24'd0, frame_number, new_age, cur_cy, cur_cx};
    case (match_state)
      M_CUR_READ, M_FREE_READ:
        match_ts_req = 1'b1;
      M_SCAN: begin
        match_ts_req = 1'b1;
        match_ts_addr = {prev_bank, scan_index[6:0]};
      end
      M_AGE_READ: begin
        match_th_req = 1'b1;
        match_th_addr = {best_track, frame_number[1:0] - 2'd1};
      end
      M_WRITE: begin
        match_ts_req = 1'b1;
        match_ts_we = 1'b1;
        match_th_req = match_ts_gnt;
        match_th_we = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // TS and TH ports. Record writes come first. The matcher and the pair
  // builder never run at once.

  logic        ts_en;
  logic        ts_we;
  logic [7:0]  ts_addr;
  logic [63:0] ts_wdata;
  logic        th_en;
  logic        th_we;
  logic [8:0]  th_addr;

  assign match_ts_gnt = match_ts_req && !record_write;
  assign pb_ts_gnt = pb_ts_req && !record_write && !match_ts_req;

  always_comb begin
    ts_en = record_write || match_ts_req || pb_ts_req;
    ts_we = 1'b0;
    ts_addr = pb_ts_addr;
    ts_wdata = {cur_record[63:7], new_track};
    if (record_write) begin
      ts_we = 1'b1;
      ts_addr = record_addr;
      ts_wdata = record_word;
    end else if (match_ts_req) begin
      ts_we = match_ts_we;
      ts_addr = match_ts_addr;
    end
  end

  assign th_en = match_th_req || pb_th_req;
  assign th_we = match_th_req && match_th_we;
  assign th_addr = match_th_req ? match_th_addr : pb_th_addr;

  // This flag alone starts at zero, so that the check below waits for the
  // first reset instead of judging random start values.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && match_th_req)
      assert (!pb_th_req)
      else $error("%m: TH requested by the matcher and the pair builder at once");
  end

  lpd_sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_ts (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (ts_en),
    .we         (ts_we),
    .addr       (ts_addr),
    .wdata      (ts_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (ts_rdata),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0])
  );

  lpd_sram_1p #(
    .WORDS (512),
    .BITS  (64)
  ) u_th (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (th_en),
    .we         (th_we),
    .addr       (th_addr),
    .wdata      (match_th_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (th_rdata),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1])
  );

  // status

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_idle <= 1'b1;
      tail_active <= 1'b0;
    end else begin
      core_idle <= pending_count == 2'd0 && !fe_frame_accept && !labeling && tail_count == 2'd0
                   && !pb_active;
      tail_active <= tail_count != 2'd0 || pb_active;
    end
  end

endmodule
