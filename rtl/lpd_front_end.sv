// Pixel classification, run encoding and frame control
//
// We pop one pixel a cycle from the pixel FIFO, follow x, y and the frame,
// classify the pixel with the frame copy of the settings and grow runs. Run
// starts, run ends and the line and frame markers go to the labeler through a
// narrow event FIFO, and each run end's statistics through a second FIFO. A
// pixel that causes several events holds the pipeline for one cycle per event.
// The labeler also sees how far the current line has been classified, so that
// it can resolve previous-line runs while the event FIFO is empty.

module lpd_front_end #(
  parameter int EVENT_DEPTH = 16,
  parameter int STATS_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  // The front end has no clock gate of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // pixel FIFO
  input  logic         fifo_valid,
  input  logic [33:0]  fifo_data,
  output logic         fifo_pop,
  input  logic         pix_domain_reset,

  // settings
  input  logic         cfg_enable,
  input  logic         cfg_trees_valid,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  input  logic [11:0]  cfg_level0,
  input  logic [11:0]  cfg_level1,
  input  logic [11:0]  cfg_level2,
  input  logic [11:0]  cfg_level3,
  input  logic [9:0]   cfg_red_margin,
  input  logic [9:0]   cfg_white_tol,
  input  logic [11:0]  cfg_min_area,
  input  logic [11:0]  cfg_match_dist,
  input  logic [10:0]  cfg_pair_dx,
  input  logic [10:0]  cfg_pair_dy,
  input  logic [19:0]  cfg_score_threshold,

  // frame acceptance and frame copy
  input  logic         bank_free,
  output logic         fe_frame_accept,
  output logic [11:0]  fc_min_area,
  output logic [11:0]  fc_match_dist,
  output logic [10:0]  fc_pair_dx,
  output logic [10:0]  fc_pair_dy,
  output logic [19:0]  fc_score_threshold,
  output logic         frame_active,

  // labeler
  output logic         event_valid,
  output logic [2:0]   event_type,
  output logic [10:0]  event_x,
  input  logic         event_pop,
  output logic [136:0] run_stats,
  input  logic         stats_pop,
  output logic [11:0]  line_position,
  output logic         line_position_valid,

  // counters
  output logic         cnt_runs_dropped,
  output logic         cnt_events_dropped,
  output logic         cnt_frames_discarded,
  output logic         cnt_short_frames
);

  localparam logic [2:0] EVENT_RUN_START   = 3'd0;
  localparam logic [2:0] EVENT_RUN_END     = 3'd1;
  localparam logic [2:0] EVENT_LINE_END    = 3'd2;
  localparam logic [2:0] EVENT_FRAME_START = 3'd3;
  localparam logic [2:0] EVENT_FRAME_END   = 3'd4;
  localparam logic [2:0] EVENT_FRAME_ABORT = 3'd5;

  // steps of one pixel in the run stage, in order
  localparam int STEP_SHORT_RUN_END   = 0;
  localparam int STEP_SHORT_LINE_END  = 1;
  localparam int STEP_SHORT_FRAME_END = 2;
  localparam int STEP_FRAME_START     = 3;
  localparam int STEP_PIXEL           = 4;
  localparam int STEP_LAST_RUN_END    = 5;
  localparam int STEP_LINE_END        = 6;
  localparam int STEP_FRAME_END       = 7;
  localparam int STEP_ABORT           = 8;

  localparam int EVENT_COUNT_BITS = $clog2(EVENT_DEPTH) + 1;
  localparam int STATS_COUNT_BITS = $clog2(STATS_DEPTH) + 1;

  // A frame is accepted only with this much room, which covers every event
  // that the pixels still in the pipeline can add before its FRAME_START.
  localparam int FRAME_ROOM = EVENT_DEPTH - 8;
  // A run starts only with room for its start, its end and a line end.
  localparam int RUN_ROOM = EVENT_DEPTH - 3;

  logic advance;

  // ------------------------------------------------------------------
  // Frame control at the FIFO output

  logic        active;
  logic        abort_pending;
  logic [10:0] x_count;
  logic [10:0] y_count;
  logic [10:0] width_copy;
  logic [10:0] height_copy;
  logic [11:0] level0_copy;
  logic [11:0] level1_copy;
  logic [11:0] level2_copy;
  logic [11:0] level3_copy;
  logic [9:0]  red_margin_copy;
  logic [9:0]  white_tol_copy;
  logic        room_for_frame;
  logic        frame_room;

  logic        take_pixel;
  logic        inject_abort;
  logic        in_user;
  logic        in_last;
  logic        enabled;
  logic        accept;
  logic        discard;
  logic        short_end;
  logic        pixel_in_frame;
  logic [10:0] pixel_x;
  logic [10:0] pixel_y;
  logic [10:0] height_now;
  logic        line_is_last;
  logic        active_next;

  assign in_user = fifo_data[33];
  assign in_last = fifo_data[32];
  assign inject_abort = advance && abort_pending;
  assign take_pixel = advance && fifo_valid && !pix_domain_reset && !abort_pending;
  assign fifo_pop = take_pixel;

  assign enabled = cfg_enable && cfg_trees_valid;
  // A frame that cuts an accepted frame short is discarded, so that the labeler
  // can close the short frame before any new events arrive.
  assign frame_room = bank_free && room_for_frame && !active;
  assign accept = in_user && enabled && frame_room;
  assign discard = in_user && enabled && !frame_room;
  assign short_end = in_user && active;
  assign pixel_in_frame = in_user ? accept : active;
  assign pixel_x = in_user ? 11'd0 : x_count;
  assign pixel_y = in_user ? 11'd0 : y_count;
  assign height_now = in_user ? cfg_height : height_copy;
  assign line_is_last = {1'b0, pixel_y} + 12'd1 == {1'b0, height_now};

  always_comb begin
    active_next = active;
    if (in_user)
      active_next = accept;
    if (pixel_in_frame && in_last && line_is_last)
      active_next = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      abort_pending <= 1'b0;
      x_count <= '0;
      y_count <= '0;
    end else if (pix_domain_reset && active) begin
      active <= 1'b0;
      abort_pending <= 1'b1;
    end else if (inject_abort) begin
      abort_pending <= 1'b0;
    end else if (take_pixel) begin
      active <= active_next;
      if (pixel_in_frame) begin
        if (in_last) begin
          x_count <= '0;
          y_count <= pixel_y + 11'd1;
        end else begin
          x_count <= pixel_x == 11'd2047 ? pixel_x : pixel_x + 11'd1;
          y_count <= pixel_y;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_frame_accept <= 1'b0;
      cnt_frames_discarded <= 1'b0;
      cnt_short_frames <= 1'b0;
    end else begin
      fe_frame_accept <= take_pixel && accept;
      cnt_frames_discarded <= (take_pixel && discard) || (pix_domain_reset && active);
      cnt_short_frames <= take_pixel && short_end;
    end
  end

  assign frame_active = active;

  // frame copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_copy <= '0;
      height_copy <= '0;
      level0_copy <= '0;
      level1_copy <= '0;
      level2_copy <= '0;
      level3_copy <= '0;
      red_margin_copy <= '0;
      white_tol_copy <= '0;
      fc_min_area <= '0;
      fc_match_dist <= '0;
      fc_pair_dx <= '0;
      fc_pair_dy <= '0;
      fc_score_threshold <= '0;
    end else if (take_pixel && accept) begin
      width_copy <= cfg_width;
      height_copy <= cfg_height;
      level0_copy <= cfg_level0;
      level1_copy <= cfg_level1;
      level2_copy <= cfg_level2;
      level3_copy <= cfg_level3;
      red_margin_copy <= cfg_red_margin;
      white_tol_copy <= cfg_white_tol;
      fc_min_area <= cfg_min_area;
      fc_match_dist <= cfg_match_dist;
      fc_pair_dx <= cfg_pair_dx;
      fc_pair_dy <= cfg_pair_dy;
      fc_score_threshold <= cfg_score_threshold;
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: pixel register

  logic        s1_valid;
  logic        s1_abort;
  logic        s1_frame;
  logic        s1_short;
  logic        s1_start;
  logic        s1_last;
  logic        s1_final;
  logic [10:0] s1_x;
  logic [10:0] s1_y;
  logic [31:0] s1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_abort <= 1'b0;
      s1_frame <= 1'b0;
      s1_short <= 1'b0;
      s1_start <= 1'b0;
      s1_last <= 1'b0;
      s1_final <= 1'b0;
      s1_x <= '0;
      s1_y <= '0;
      s1_data <= '0;
    end else if (advance) begin
      s1_valid <= take_pixel || inject_abort;
      s1_abort <= inject_abort;
      s1_frame <= take_pixel && pixel_in_frame;
      s1_short <= take_pixel && short_end;
      s1_start <= take_pixel && accept;
      s1_last <= take_pixel && pixel_in_frame && in_last;
      s1_final <= take_pixel && pixel_in_frame && in_last && line_is_last;
      s1_x <= pixel_x;
      s1_y <= pixel_y;
      s1_data <= fifo_data[31:0];
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: classification

  logic [11:0] luma;
  logic [9:0]  chroma_b;
  logic [9:0]  chroma_r;
  logic [3:0]  above;
  logic [2:0]  level;
  logic        red;
  logic        white;
  logic [9:0]  distance_b;
  logic [9:0]  distance_r;
  logic        foreground;

  assign luma = s1_data[11:0];
  assign chroma_b = s1_data[21:12];
  assign chroma_r = s1_data[31:22];

  assign above[0] = luma >= level0_copy;
  assign above[1] = luma >= level1_copy;
  assign above[2] = luma >= level2_copy;
  assign above[3] = luma >= level3_copy;
  assign level = {2'b00, above[0]} + {2'b00, above[1]} + {2'b00, above[2]} + {2'b00, above[3]};

  assign red = {1'b0, chroma_r} >= {1'b0, chroma_b} + {1'b0, red_margin_copy};
  assign distance_r = chroma_r[9] ? {1'b0, chroma_r[8:0]} : 10'd512 - chroma_r;
  assign distance_b = chroma_b[9] ? {1'b0, chroma_b[8:0]} : 10'd512 - chroma_b;
  assign white = !red && distance_r <= white_tol_copy && distance_b <= white_tol_copy;

  assign foreground = s1_frame && s1_x < width_copy && level != 3'd0 && (red || white);

  logic        s2_valid;
  logic        s2_abort;
  logic        s2_frame;
  logic        s2_short;
  logic        s2_start;
  logic        s2_last;
  logic        s2_final;
  logic        s2_foreground;
  logic        s2_level2;
  logic        s2_level3;
  logic        s2_level4;
  logic        s2_red;
  logic        s2_white;
  logic [11:0] s2_luma;
  logic [10:0] s2_x;
  logic [10:0] s2_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_abort <= 1'b0;
      s2_frame <= 1'b0;
      s2_short <= 1'b0;
      s2_start <= 1'b0;
      s2_last <= 1'b0;
      s2_final <= 1'b0;
      s2_foreground <= 1'b0;
      s2_level2 <= 1'b0;
      s2_level3 <= 1'b0;
      s2_level4 <= 1'b0;
      s2_red <= 1'b0;
      s2_white <= 1'b0;
      s2_luma <= '0;
      s2_x <= '0;
      s2_y <= '0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_abort <= s1_abort;
      s2_frame <= s1_frame;
      s2_short <= s1_short;
      s2_start <= s1_start;
      s2_last <= s1_last;
      s2_final <= s1_final;
      s2_foreground <= foreground;
      s2_level2 <= level >= 3'd2;
      s2_level3 <= level >= 3'd3;
      s2_level4 <= level == 3'd4;
      s2_red <= red;
      s2_white <= white;
      s2_luma <= luma;
      s2_x <= s1_x;
      s2_y <= s1_y;
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: runs and events

  logic [8:0]  todo_load;
  logic        s3_valid;
  logic [8:0]  s3_todo;
  logic        s3_frame;
  logic        s3_foreground;
  logic        s3_level2;
  logic        s3_level3;
  logic        s3_level4;
  logic        s3_red;
  logic        s3_white;
  logic [11:0] s3_luma;
  logic [10:0] s3_x;
  logic [10:0] s3_y;

  always_comb begin
    todo_load = '0;
    if (s2_abort) begin
      todo_load[STEP_ABORT] = 1'b1;
    end else begin
      todo_load[STEP_SHORT_RUN_END] = s2_short;
      todo_load[STEP_SHORT_LINE_END] = s2_short;
      todo_load[STEP_SHORT_FRAME_END] = s2_short;
      todo_load[STEP_FRAME_START] = s2_start;
      todo_load[STEP_PIXEL] = 1'b1;
      todo_load[STEP_LAST_RUN_END] = s2_last;
      todo_load[STEP_LINE_END] = s2_last;
      todo_load[STEP_FRAME_END] = s2_final;
    end
  end

  // run state
  logic        frame_on;
  logic        run_open;
  logic        drop_open;
  logic [8:0]  run_index;
  logic [10:0] run_start;
  logic [10:0] run_last;
  logic [10:0] run_y;
  logic [9:0]  run_a2;
  logic [9:0]  run_a3;
  logic [9:0]  run_a4;
  logic [20:0] run_sum_x;
  logic [20:0] run_sum_y;
  logic [11:0] run_peak;
  logic [9:0]  run_red;
  logic [9:0]  run_white;

  // event FIFO state
  logic [EVENT_COUNT_BITS-1:0] event_count;
  logic [STATS_COUNT_BITS-1:0] stats_count;
  logic [10:0] pending_lines;
  logic [1:0]  pending_final;
  logic        pending_any;
  logic        event_full;
  logic        start_room;

  assign pending_any = pending_lines != '0 || pending_final != 2'd0;
  assign event_full = event_count == EVENT_DEPTH[EVENT_COUNT_BITS-1:0];
  assign start_room = !pending_any
                      && event_count <= RUN_ROOM[EVENT_COUNT_BITS-1:0]
                      && stats_count < STATS_DEPTH[STATS_COUNT_BITS-1:0];
  assign room_for_frame = !pending_any && event_count <= FRAME_ROOM[EVENT_COUNT_BITS-1:0];

  // step selection
  logic [8:0] ready;
  logic [8:0] select;
  logic [8:0] rest;
  logic       done;

  always_comb begin
    ready = s3_valid ? s3_todo : 9'd0;
    ready[STEP_SHORT_RUN_END] = ready[STEP_SHORT_RUN_END] && run_open;
    ready[STEP_SHORT_LINE_END] = ready[STEP_SHORT_LINE_END] && line_position != '0;
    ready[STEP_LAST_RUN_END] = ready[STEP_LAST_RUN_END] && run_open;
  end

  assign select = ready & (~ready + 9'd1);
  assign rest = s3_todo & ~(select | (select - 9'd1));
  assign done = rest == '0;
  assign advance = !s3_valid || done;

  // step actions
  logic        run_begin;
  logic        run_grow;
  logic        run_close;
  logic        line_close;
  logic        frame_close;
  logic        frame_begin;
  logic        frame_abort;
  logic        pixel_step;
  logic        new_run;

  assign pixel_step = select[STEP_PIXEL];
  assign new_run = pixel_step && s3_foreground && !run_open && !drop_open;
  assign run_begin = new_run && !run_index[8] && start_room;
  assign run_grow = pixel_step && s3_foreground && run_open;
  assign run_close = select[STEP_SHORT_RUN_END] || select[STEP_LAST_RUN_END]
                     || (pixel_step && !s3_foreground && run_open);
  assign line_close = select[STEP_SHORT_LINE_END] || select[STEP_LINE_END];
  assign frame_close = select[STEP_SHORT_FRAME_END] || select[STEP_FRAME_END];
  assign frame_begin = select[STEP_FRAME_START];
  assign frame_abort = select[STEP_ABORT];

  // event to send
  logic        send;
  logic        send_control;
  logic [2:0]  send_type;
  logic [10:0] send_x;
  logic        send_now;
  logic        drain;
  logic        event_push;
  logic [13:0] event_push_data;
  logic [2:0]  final_type;

  always_comb begin
    send = 1'b1;
    send_control = 1'b0;
    send_type = EVENT_RUN_START;
    send_x = s3_x;
    if (run_begin) begin
      send_type = EVENT_RUN_START;
    end else if (run_close) begin
      send_type = EVENT_RUN_END;
      send_x = run_last;
    end else if (frame_begin) begin
      send_type = EVENT_FRAME_START;
    end else if (line_close) begin
      send_type = EVENT_LINE_END;
      send_control = 1'b1;
    end else if (frame_close) begin
      send_type = EVENT_FRAME_END;
      send_control = 1'b1;
    end else if (frame_abort) begin
      send_type = EVENT_FRAME_ABORT;
      send_control = 1'b1;
    end else begin
      send = 1'b0;
    end
  end

  // Line, frame and abort markers are never dropped. When the FIFO is full
  // they wait in pending_lines and pending_final, and no run starts until
  // they have gone, so the order of events is kept.
  assign send_now = send && !(send_control && (pending_any || event_full));
  assign drain = !send_now && pending_any && !event_full;
  assign final_type = pending_final == 2'd1 ? EVENT_FRAME_END : EVENT_FRAME_ABORT;
  assign event_push = send_now || drain;

  always_comb begin
    if (send_now)
      event_push_data = {send_type, send_x};
    else if (pending_lines != '0)
      event_push_data = {EVENT_LINE_END, 11'd0};
    else
      event_push_data = {final_type, 11'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_lines <= '0;
      pending_final <= 2'd0;
    end else begin
      if (send && send_control && !send_now) begin
        if (line_close)
          pending_lines <= pending_lines + 11'd1;
        else if (frame_close)
          pending_final <= 2'd1;
        else
          pending_final <= 2'd2;
      end else if (drain) begin
        if (pending_lines != '0)
          pending_lines <= pending_lines - 11'd1;
        else
          pending_final <= 2'd0;
      end
    end
  end

  // pipeline register of the run stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_todo <= '0;
      s3_frame <= 1'b0;
      s3_foreground <= 1'b0;
      s3_level2 <= 1'b0;
      s3_level3 <= 1'b0;
      s3_level4 <= 1'b0;
      s3_red <= 1'b0;
      s3_white <= 1'b0;
      s3_luma <= '0;
      s3_x <= '0;
      s3_y <= '0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_todo <= s2_valid ? todo_load : 9'd0;
      s3_frame <= s2_frame;
      s3_foreground <= s2_foreground;
      s3_level2 <= s2_level2;
      s3_level3 <= s2_level3;
      s3_level4 <= s2_level4;
      s3_red <= s2_red;
      s3_white <= s2_white;
      s3_luma <= s2_luma;
      s3_x <= s2_x;
      s3_y <= s2_y;
    end else begin
      s3_todo <= rest;
    end
  end

  // frame, line and run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      run_open <= 1'b0;
      drop_open <= 1'b0;
      run_index <= '0;
      line_position <= '0;
    end else begin
      if (pixel_step && s3_frame)
        line_position <= {1'b0, s3_x} + 12'd1;
      if (new_run && !run_index[8])
        run_index <= run_index + 9'd1;
      if (new_run && !run_begin)
        drop_open <= 1'b1;
      if (pixel_step && !s3_foreground)
        drop_open <= 1'b0;
      if (run_begin)
        run_open <= 1'b1;
      if (run_close)
        run_open <= 1'b0;
      if (line_close) begin
        line_position <= '0;
        run_index <= '0;
        drop_open <= 1'b0;
      end
      if (frame_close) begin
        frame_on <= 1'b0;
        line_position <= '0;
      end
      if (frame_begin || frame_abort) begin
        frame_on <= frame_begin;
        run_open <= 1'b0;
        drop_open <= 1'b0;
        run_index <= '0;
        line_position <= '0;
      end
    end
  end

  assign line_position_valid = frame_on && !pending_any;

  // run statistics
  logic [21:0] sum_y_next;
  assign sum_y_next = {1'b0, run_sum_y} + {11'd0, s3_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= '0;
      run_last <= '0;
      run_y <= '0;
      run_a2 <= '0;
      run_a3 <= '0;
      run_a4 <= '0;
      run_sum_x <= '0;
      run_sum_y <= '0;
      run_peak <= '0;
      run_red <= '0;
      run_white <= '0;
    end else if (run_begin) begin
      run_start <= s3_x;
      run_last <= s3_x;
      run_y <= s3_y;
      run_a2 <= {9'd0, s3_level2};
      run_a3 <= {9'd0, s3_level3};
      run_a4 <= {9'd0, s3_level4};
      run_sum_x <= {10'd0, s3_x};
      run_sum_y <= {10'd0, s3_y};
      run_peak <= s3_luma;
      run_red <= {9'd0, s3_red};
      run_white <= {9'd0, s3_white};
    end else if (run_grow) begin
      // Counts saturate at 1023 as in the descriptor. x sums cannot
      // overflow, since a line holds at most 2047 pixels.
      run_last <= s3_x;
      if (run_a2 != 10'd1023)
        run_a2 <= run_a2 + {9'd0, s3_level2};
      if (run_a3 != 10'd1023)
        run_a3 <= run_a3 + {9'd0, s3_level3};
      if (run_a4 != 10'd1023)
        run_a4 <= run_a4 + {9'd0, s3_level4};
      run_sum_x <= run_sum_x + {10'd0, s3_x};
      run_sum_y <= sum_y_next[21] ? 21'h1FFFFF : sum_y_next[20:0];
      if (s3_luma > run_peak)
        run_peak <= s3_luma;
      if (run_red != 10'd1023)
        run_red <= run_red + {9'd0, s3_red};
      if (run_white != 10'd1023)
        run_white <= run_white + {9'd0, s3_white};
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_runs_dropped <= 1'b0;
      cnt_events_dropped <= 1'b0;
    end else begin
      cnt_runs_dropped <= new_run && run_index[8];
      cnt_events_dropped <= new_run && !run_index[8] && !start_room;
    end
  end

  // ------------------------------------------------------------------
  // FIFOs to the labeler

  logic [13:0]  event_head;
  logic [136:0] stats_push_data;

  assign stats_push_data = {run_white, run_red, run_peak, run_sum_y, run_sum_x,
                            run_a4, run_a3, run_a2, run_y, run_last, run_start};

  lpd_front_end_fifo #(
    .WIDTH           (14),
    .DEPTH           (EVENT_DEPTH),
    .RESET_DATA      (1'b1),
    .REGISTERED_HEAD (1'b1)
  ) u_event_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (event_push),
    .push_data (event_push_data),
    .pop       (event_pop),
    .head      (event_head),
    .not_empty (event_valid),
    .count     (event_count)
  );

  assign event_type = event_head[13:11];
  assign event_x = event_head[10:0];

  // Statistics go with run-end events only. Run ends always find room here
  // because a run starts only when there is room for its end.
  /* verilator lint_off PINCONNECTEMPTY */
  lpd_front_end_fifo #(
    .WIDTH      (137),
    .DEPTH      (STATS_DEPTH),
    .RESET_DATA (1'b0)
  ) u_stats_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (send_now && send_type == EVENT_RUN_END),
    .push_data (stats_push_data),
    .pop       (stats_pop),
    .head      (run_stats),
    .not_empty (),
    .count     (stats_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
