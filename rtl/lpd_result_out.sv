// Accept test, result queue and the AXI4-Stream master
//
// Each score is compared with the frame's threshold, and an accepted pair
// becomes a record. We hold the newest record back until the next accepted
// pair or the frame's end, so that the frame's last record can carry
// res_tlast. Every issued pair reserves a place until it is rejected or its
// record leaves, and the lanes issue only while a place is left, so the queue
// never overflows and a lane never waits for it.

module lpd_result_out #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  // no clock gate here, the input keeps the unit ports alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_en,
  // verilator lint_on UNUSEDSIGNAL

  // lanes
  input  logic        pair_issue,
  output logic        result_room,
  input  logic        score_valid,
  input  logic [19:0] score,
  input  logic [27:0] score_ids,

  // pair builder
  input  logic        frame_end,
  input  logic [15:0] frame_number,
  input  logic [19:0] score_threshold,

  // result stream
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  // status
  output logic        cnt_frames_done,
  output logic [12:0] last_accepted
);

  localparam int QUEUE_DEPTH = LANES + 2;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 2);

  logic                    check_valid;
  logic                    check_accept;
  logic                    check_end;
  logic [63:0]             check_record;
  logic                    held_valid;
  logic [63:0]             held_record;
  logic [12:0]             accepted;
  logic                    push;
  logic                    push_last;
  logic                    pop;
  logic                    reject;
  logic                    send;
  logic [64:0]             queue_entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0]   queue_count;
  logic [COUNT_BITS-1:0]   reserved;

  // accept test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_accept <= 1'b0;
      check_end <= 1'b0;
      check_record <= 64'd0;
    end else begin
      check_valid <= score_valid;
      check_accept <= signed'(score) >= signed'(score_threshold);
      check_end <= frame_end;
      check_record <= {frame_number, score_ids, score};
    end
  end

  // hold-back record and frame end
  assign reject = check_valid && !check_accept;
  assign push = (check_valid && check_accept && held_valid) || (check_end && held_valid);
  assign push_last = check_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_record <= 64'd0;
      accepted <= 13'd0;
      last_accepted <= 13'd0;
      cnt_frames_done <= 1'b0;
    end else begin
      cnt_frames_done <= check_end;
      if (check_valid && check_accept) begin
        held_valid <= 1'b1;
        held_record <= check_record;
        accepted <= accepted + 13'd1;
      end else if (check_end) begin
        held_valid <= 1'b0;
        accepted <= 13'd0;
        last_accepted <= accepted;
      end
    end
  end

  // queue
  assign send = res_tvalid && res_tready;
  assign pop = queue_count != '0 && (!res_tvalid || res_tready);

  always_ff @(posedge clk) begin
    if (push)
      queue_entry[queue_write] <= {push_last, held_record};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_write <= (queue_write == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      if (pop)
        queue_read <= (queue_read == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // stream register, holds while res_tready is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      res_tdata <= 64'd0;
    end else if (pop) begin
      res_tvalid <= 1'b1;
      res_tlast <= queue_entry[queue_read][64];
      res_tdata <= queue_entry[queue_read][63:0];
    end else if (send) begin
      res_tvalid <= 1'b0;
    end
  end

  // Places: queue entries plus the stream register, shared by the records
  // queued, held and sent and the pairs still in the lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(pair_issue) - COUNT_BITS'(reject) - COUNT_BITS'(send);
    end
  end

  assign result_room = reserved < COUNT_BITS'(QUEUE_DEPTH + 1);

endmodule
