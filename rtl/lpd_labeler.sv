// Single-pass run labeler
//
// We walk the current line's run events and the previous line's runs together
// in order of column. Each previous run is resolved as the stream passes its
// end: it joins the open current run's set (merge kind A), or finishes its
// blob if it was the last run of an unjoined set. A current run that ends
// under a longer previous run joins that run's set too (merge kind B). Sets
// are named by slot, the number of their leftmost run, and the smaller slot
// wins every join. The merge table and descriptor store keep one half for
// each line parity, and the run lists alternate between RL0 and RL1.

module lpd_labeler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // front end
  input  logic         event_valid,
  input  logic [2:0]   event_type,
  input  logic [10:0]  event_x,
  output logic         event_pop,
  input  logic [136:0] run_stats,
  output logic         stats_pop,
  input  logic [11:0]  line_position,
  input  logic         line_position_valid,

  // tracker
  output logic         lab_frame_start,
  output logic         blob_valid,
  output logic [159:0] blob_desc,
  input  logic         blob_ready,
  output logic         lab_frame_end,
  output logic         lab_frame_abort,

  // memory BIST, RL0, RL1, MT, DS0 to DS4
  input  logic         bist_en,
  input  logic         bist_start,
  output logic [7:0]   bist_done,
  output logic [7:0]   bist_fail
);

  localparam logic [2:0] EVENT_RUN_START   = 3'd0;
  localparam logic [2:0] EVENT_RUN_END     = 3'd1;
  localparam logic [2:0] EVENT_LINE_END    = 3'd2;
  localparam logic [2:0] EVENT_FRAME_START = 3'd3;
  localparam logic [2:0] EVENT_FRAME_END   = 3'd4;
  localparam logic [2:0] EVENT_FRAME_ABORT = 3'd5;

  localparam logic [1:0] KIND_ROOT   = 2'd0;
  localparam logic [1:0] KIND_LINK   = 2'd1;
  localparam logic [1:0] KIND_MAPPED = 2'd2;

  localparam logic [2:0] OP_ACC_READ  = 3'd1;
  localparam logic [2:0] OP_ACC_STATS = 3'd2;
  localparam logic [2:0] OP_WRITE_NEW = 3'd3;
  localparam logic [2:0] OP_RMW_STATS = 3'd4;
  localparam logic [2:0] OP_RMW_ACC   = 3'd5;
  localparam logic [2:0] OP_BLOB_READ = 3'd6;

  localparam logic [1:0] STATE_IDLE     = 2'd0;
  localparam logic [1:0] STATE_FRAME    = 2'd1;
  localparam logic [1:0] STATE_ABORTING = 2'd2;

  // ------------------------------------------------------------------
  // Clock gate: the labeler sleeps between frames

  logic gated_clk;
  logic clock_enable;
  logic merge_busy;
  logic lookup_busy;
  logic [1:0] state;

  // The gate is held open during reset. A reset that is low from power-up
  // has no falling edge, so the flops below would otherwise never take their
  // reset values (the merge accumulator's is not zero).
  assign clock_enable = !rst_n || event_valid || state != STATE_IDLE || merge_busy || blob_valid
                        || lab_frame_start || lab_frame_end || lab_frame_abort;

  lpd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // ------------------------------------------------------------------
  // Labeler state

  logic        parity;
  logic [8:0]  current_count;
  logic        open;
  logic [10:0] open_start;
  logic        open_has_set;
  logic [7:0]  open_set;
  logic        open_created;
  logic        open_accumulated;
  logic        open_kind_b_done;
  logic        finish_pending;
  logic [7:0]  finish_set;
  logic [7:0]  open_slot;

  assign open_slot = current_count[7:0];

  // head of the previous line
  logic        remaining;
  logic        head_loaded;
  logic        head_done;
  logic [10:0] head_start;
  logic [10:0] head_end;
  logic [7:0]  head_index;
  logic        head_joined;
  logic [7:0]  head_root;
  logic [7:0]  head_last;
  logic        blob_space;

  // ------------------------------------------------------------------
  // Merge of the head previous run into the open run's set

  logic        merge_heavy;
  logic        merge_mt_write;
  logic [8:0]  merge_mt_addr;
  logic [9:0]  merge_mt_data;
  logic        merge_read;
  logic [8:0]  merge_read_addr;
  logic        merge_has_set;
  logic [7:0]  merge_set;
  logic        merge_created;
  logic        merge_accumulated;
  logic [7:0]  set_for_new;
  logic [7:0]  winner;
  logic [7:0]  loser;

  assign set_for_new = open_has_set ? open_set : open_slot;
  assign winner = open_set < head_root ? open_set : head_root;
  assign loser = open_set < head_root ? head_root : open_set;

  always_comb begin
    merge_heavy = 1'b0;
    merge_mt_write = 1'b0;
    merge_mt_addr = {!parity, head_root};
    merge_mt_data = {KIND_MAPPED, set_for_new};
    merge_read = 1'b0;
    merge_read_addr = {!parity, head_root};
    merge_has_set = open_has_set;
    merge_set = open_set;
    merge_created = open_created;
    merge_accumulated = open_accumulated;
    if (!head_joined) begin
      // an unjoined previous set joins: map it and bring its descriptor
      merge_heavy = 1'b1;
      merge_mt_write = 1'b1;
      merge_read = 1'b1;
      merge_has_set = 1'b1;
      merge_set = set_for_new;
      merge_created = open_has_set ? open_created : 1'b1;
      merge_accumulated = 1'b1;
    end else if (!open_has_set) begin
      merge_has_set = 1'b1;
      merge_set = head_root;
      merge_created = 1'b0;
    end else if (open_set != head_root) begin
      // two current sets join and the larger slot points to the smaller
      merge_heavy = 1'b1;
      merge_mt_write = 1'b1;
      merge_mt_addr = {parity, loser};
      merge_mt_data = {KIND_LINK, winner};
      merge_read = !(open_created && loser == open_set);
      merge_read_addr = {parity, loser};
      merge_set = winner;
      merge_created = 1'b0;
      merge_accumulated = open_accumulated || merge_read;
    end
  end

  // ------------------------------------------------------------------
  // Point selection

  logic        previous_first;
  logic        finished;
  logic        kind_b;

  assign finished = !head_joined && head_index == head_last;
  assign kind_b = remaining && !open_kind_b_done && head_start <= event_x;

  always_comb begin
    previous_first = 1'b0;
    if (remaining) begin
      if (event_valid) begin
        case (event_type)
          EVENT_RUN_START: previous_first = head_end < event_x;
          EVENT_RUN_END:   previous_first = head_end <= event_x;
          default:         previous_first = 1'b1;
        endcase
      end else begin
        previous_first = line_position_valid && line_position > {1'b0, head_end};
      end
    end
  end

  // ------------------------------------------------------------------
  // Decisions

  logic [1:0]  state_next;
  logic        parity_next;
  logic [8:0]  current_count_next;
  logic        open_next;
  logic [10:0] open_start_next;
  logic        open_has_set_next;
  logic [7:0]  open_set_next;
  logic        open_created_next;
  logic        open_accumulated_next;
  logic        open_kind_b_done_next;
  logic        finish_pending_next;
  logic [7:0]  finish_set_next;

  logic        lookup_pop;
  logic        lookup_clear;
  logic        line_start;
  logic        discard;
  logic        start_pulse;
  logic        end_pulse;
  logic        abort_pulse;

  logic        mt_wr_en;
  logic [8:0]  mt_wr_addr;
  logic [9:0]  mt_wr_word;
  logic        op_valid;
  logic [2:0]  op_kind;
  logic [8:0]  op_addr;
  logic        rl_wr_en;
  logic [7:0]  rl_slot;

  // end of the open run, after a kind B merge that needs no write
  logic        final_has_set;
  logic [7:0]  final_set;
  logic        final_created;
  logic        final_accumulated;
  logic        final_new;
  logic [7:0]  final_slot;

  assign final_has_set = kind_b ? merge_has_set : open_has_set;
  assign final_set = kind_b ? merge_set : open_set;
  assign final_created = kind_b ? merge_created : open_created;
  assign final_accumulated = kind_b ? merge_accumulated : open_accumulated;
  assign final_new = !final_has_set || final_created;
  assign final_slot = final_new ? open_slot : final_set;

  always_comb begin
    state_next = state;
    parity_next = parity;
    current_count_next = current_count;
    open_next = open;
    open_start_next = open_start;
    open_has_set_next = open_has_set;
    open_set_next = open_set;
    open_created_next = open_created;
    open_accumulated_next = open_accumulated;
    open_kind_b_done_next = open_kind_b_done;
    finish_pending_next = finish_pending;
    finish_set_next = finish_set;

    event_pop = 1'b0;
    lookup_pop = 1'b0;
    lookup_clear = 1'b0;
    line_start = 1'b0;
    discard = 1'b0;
    start_pulse = 1'b0;
    end_pulse = 1'b0;
    abort_pulse = 1'b0;
    mt_wr_en = 1'b0;
    mt_wr_addr = '0;
    mt_wr_word = '0;
    op_valid = 1'b0;
    op_kind = OP_ACC_READ;
    op_addr = '0;
    rl_wr_en = 1'b0;
    rl_slot = '0;

    case (state)
      STATE_IDLE: begin
        if (event_valid) begin
          event_pop = 1'b1;
          if (event_type == EVENT_FRAME_START) begin
            state_next = STATE_FRAME;
            parity_next = 1'b0;
            current_count_next = '0;
            open_next = 1'b0;
            lookup_clear = 1'b1;
            start_pulse = 1'b1;
          end
        end
      end

      STATE_ABORTING: begin
        if (!merge_busy && !lookup_busy) begin
          lookup_clear = 1'b1;
          discard = 1'b1;
          abort_pulse = 1'b1;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        if (finish_pending) begin
          // second half of a run end that brought other descriptors
          op_valid = 1'b1;
          op_kind = OP_RMW_ACC;
          op_addr = {parity, finish_set};
          finish_pending_next = 1'b0;
        end else if (event_valid && event_type == EVENT_FRAME_ABORT) begin
          event_pop = 1'b1;
          open_next = 1'b0;
          state_next = STATE_ABORTING;
        end else if (remaining && !head_loaded) begin
          // wait for the previous run to arrive from the run list
        end else if (previous_first) begin
          if (head_done) begin
            if (open) begin
              mt_wr_en = merge_mt_write;
              mt_wr_addr = merge_mt_addr;
              mt_wr_word = merge_mt_data;
              op_valid = merge_read;
              op_kind = OP_ACC_READ;
              op_addr = merge_read_addr;
              open_has_set_next = merge_has_set;
              open_set_next = merge_set;
              open_created_next = merge_created;
              open_accumulated_next = merge_accumulated;
              lookup_pop = 1'b1;
            end else if (!finished) begin
              lookup_pop = 1'b1;
            end else if (blob_space) begin
              op_valid = 1'b1;
              op_kind = OP_BLOB_READ;
              op_addr = {!parity, head_root};
              lookup_pop = 1'b1;
            end
          end
        end else if (event_valid) begin
          case (event_type)
            EVENT_RUN_START: begin
              event_pop = 1'b1;
              open_next = 1'b1;
              open_start_next = event_x;
              open_has_set_next = 1'b0;
              open_created_next = 1'b0;
              open_accumulated_next = 1'b0;
              open_kind_b_done_next = 1'b0;
            end
            EVENT_RUN_END: begin
              if (kind_b && !head_done) begin
                // wait for the lookup of the previous run above
              end else if (kind_b && merge_heavy) begin
                mt_wr_en = merge_mt_write;
                mt_wr_addr = merge_mt_addr;
                mt_wr_word = merge_mt_data;
                op_valid = merge_read;
                op_kind = OP_ACC_READ;
                op_addr = merge_read_addr;
                open_has_set_next = merge_has_set;
                open_set_next = merge_set;
                open_created_next = merge_created;
                open_accumulated_next = merge_accumulated;
                open_kind_b_done_next = 1'b1;
              end else begin
                event_pop = 1'b1;
                open_next = 1'b0;
                current_count_next = current_count + 9'd1;
                rl_wr_en = 1'b1;
                rl_slot = final_slot;
                mt_wr_en = 1'b1;
                mt_wr_addr = {parity, final_slot};
                mt_wr_word = {KIND_ROOT, open_slot};
                op_valid = 1'b1;
                op_addr = {parity, final_slot};
                if (final_new) begin
                  op_kind = OP_WRITE_NEW;
                end else if (final_accumulated) begin
                  // statistics into the accumulator now, write-back next cycle
                  op_kind = OP_ACC_STATS;
                  finish_pending_next = 1'b1;
                  finish_set_next = final_set;
                end else begin
                  op_kind = OP_RMW_STATS;
                end
              end
            end
            EVENT_LINE_END: begin
              event_pop = 1'b1;
              line_start = 1'b1;
              parity_next = !parity;
              current_count_next = '0;
            end
            EVENT_FRAME_END: begin
              if (!merge_busy && !blob_valid) begin
                event_pop = 1'b1;
                end_pulse = 1'b1;
                state_next = STATE_IDLE;
              end
            end
            default: begin
              event_pop = 1'b1;
            end
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      parity <= 1'b0;
      current_count <= '0;
      open <= 1'b0;
      open_start <= '0;
      open_has_set <= 1'b0;
      open_set <= '0;
      open_created <= 1'b0;
      open_accumulated <= 1'b0;
      open_kind_b_done <= 1'b0;
      finish_pending <= 1'b0;
      finish_set <= '0;
      lab_frame_start <= 1'b0;
      lab_frame_end <= 1'b0;
      lab_frame_abort <= 1'b0;
    end else begin
      state <= state_next;
      parity <= parity_next;
      current_count <= current_count_next;
      open <= open_next;
      open_start <= open_start_next;
      open_has_set <= open_has_set_next;
      open_set <= open_set_next;
      open_created <= open_created_next;
      open_accumulated <= open_accumulated_next;
      open_kind_b_done <= open_kind_b_done_next;
      finish_pending <= finish_pending_next;
      finish_set <= finish_set_next;
      lab_frame_start <= start_pulse;
      lab_frame_end <= end_pulse;
      lab_frame_abort <= abort_pulse;
    end
  end

  // ------------------------------------------------------------------
  // Memories

  logic        rl_rd_en;
  logic [7:0]  rl_rd_addr;
  logic [31:0] rl0_rd_data;
  logic [31:0] rl1_rd_data;
  logic [31:0] rl_rd_data;
  logic [31:0] rl_wr_data;
  logic        mt_rd_en;
  logic [8:0]  mt_rd_addr;
  logic [15:0] mt_rd_data;
  logic        ds_rd_en;
  logic [8:0]  ds_rd_addr;
  logic [159:0] ds_rd_data;
  logic        ds_wr_en;
  logic [8:0]  ds_wr_addr;
  logic [159:0] ds_wr_data;

  // the previous line's run list is the one not written now
  assign rl_rd_data = parity ? rl0_rd_data : rl1_rd_data;
  assign rl_wr_data = {2'b00, rl_slot, event_x, open_start};

  lpd_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_rl0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_en      (rl_wr_en && !parity),
    .wr_addr    (open_slot),
    .wr_data    (rl_wr_data),
    .rd_en      (rl_rd_en && parity),
    .rd_addr    (rl_rd_addr),
    .rd_data    (rl0_rd_data),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0])
  );

  lpd_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_rl1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_en      (rl_wr_en && parity),
    .wr_addr    (open_slot),
    .wr_data    (rl_wr_data),
    .rd_en      (rl_rd_en && !parity),
    .rd_addr    (rl_rd_addr),
    .rd_data    (rl1_rd_data),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1])
  );

  lpd_sram_2p #(
    .WORDS (512),
    .BITS  (16)
  ) u_mt (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_en      (mt_wr_en),
    .wr_addr    (mt_wr_addr),
    .wr_data    ({6'd0, mt_wr_word}),
    .rd_en      (mt_rd_en),
    .rd_addr    (mt_rd_addr),
    .rd_data    (mt_rd_data),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[2])
  );

  for (genvar d = 0; d < 5; d++) begin : g_ds
    lpd_sram_2p #(
      .WORDS (512),
      .BITS  (32)
    ) u_ds (
      .clk        (clk),
      .rst_n      (rst_n),
      .wr_en      (ds_wr_en),
      .wr_addr    (ds_wr_addr),
      .wr_data    (ds_wr_data[32*d +: 32]),
      .rd_en      (ds_rd_en),
      .rd_addr    (ds_rd_addr),
      .rd_data    (ds_rd_data[32*d +: 32]),
      .bist_en    (bist_en),
      .bist_start (bist_start),
      .bist_done  (bist_done[3+d]),
      .bist_fail  (bist_fail[3+d])
    );
  end

  // ------------------------------------------------------------------
  // Previous-line runs and descriptor pipeline

  // Upper bits of the run-list and merge-table words are written as zero and
  // never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] mt_unused;
  logic [1:0] rl_unused;
  assign mt_unused = mt_rd_data[15:10];
  assign rl_unused = rl_rd_data[31:30];
  /* verilator lint_on UNUSEDSIGNAL */

  lpd_labeler_lookup u_lookup (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (lookup_clear),
    .line_start   (line_start),
    .line_runs    (current_count),
    .current_half (parity),
    .rl_rd_en     (rl_rd_en),
    .rl_rd_addr   (rl_rd_addr),
    .rl_rd_data   (rl_rd_data[29:0]),
    .mt_rd_en     (mt_rd_en),
    .mt_rd_addr   (mt_rd_addr),
    .mt_rd_data   (mt_rd_data[9:0]),
    .mt_wr_en     (mt_wr_en),
    .mt_wr_addr   (mt_wr_addr),
    .mt_wr_data   (mt_wr_word),
    .open_created (open && open_created),
    .open_slot    (open_slot),
    .pop          (lookup_pop),
    .remaining    (remaining),
    .head_loaded  (head_loaded),
    .head_done    (head_done),
    .head_start   (head_start),
    .head_end     (head_end),
    .head_index   (head_index),
    .head_joined  (head_joined),
    .head_root    (head_root),
    .head_last    (head_last),
    .busy         (lookup_busy)
  );

  lpd_labeler_merge u_merge (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_addr     (op_addr),
    .blob_space  (blob_space),
    .busy        (merge_busy),
    .discard     (discard),
    .run_stats   (run_stats),
    .stats_pop   (stats_pop),
    .ds_rd_en    (ds_rd_en),
    .ds_rd_addr  (ds_rd_addr),
    .ds_rd_data  (ds_rd_data),
    .ds_wr_en    (ds_wr_en),
    .ds_wr_addr  (ds_wr_addr),
    .ds_wr_data  (ds_wr_data),
    .blob_valid  (blob_valid),
    .blob_desc   (blob_desc),
    .blob_ready  (blob_ready)
  );

endmodule
