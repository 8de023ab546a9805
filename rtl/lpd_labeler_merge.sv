// Descriptor merge pipeline on DS0 to DS4
//
// Every descriptor operation takes one slot of a five-stage pipeline in issue
// order: read at issue, macro read two edges later, capture, travel register,
// then one merge cycle into the accumulator or the write-back register. The
// accumulator gathers what the open current run brings to its set, and the
// run's last operation writes the sum back. A read misses the writes issued
// in the five cycles before its merge, so those are forwarded by address.

module lpd_labeler_merge #(
  parameter int BLOB_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // operation from the labeler
  input  logic         op_valid,
  input  logic [2:0]   op_kind,
  input  logic [8:0]   op_addr,
  output logic         blob_space,
  output logic         busy,
  input  logic         discard,

  // run statistics from the front end
  input  logic [136:0] run_stats,
  output logic         stats_pop,

  // descriptor store
  output logic         ds_rd_en,
  output logic [8:0]   ds_rd_addr,
  input  logic [159:0] ds_rd_data,
  output logic         ds_wr_en,
  output logic [8:0]   ds_wr_addr,
  output logic [159:0] ds_wr_data,

  // finished blobs
  output logic         blob_valid,
  output logic [159:0] blob_desc,
  input  logic         blob_ready
);

  localparam logic [2:0] OP_ACC_READ  = 3'd1;
  localparam logic [2:0] OP_ACC_STATS = 3'd2;
  localparam logic [2:0] OP_WRITE_NEW = 3'd3;
  localparam logic [2:0] OP_RMW_STATS = 3'd4;
  localparam logic [2:0] OP_RMW_ACC   = 3'd5;
  localparam logic [2:0] OP_BLOB_READ = 3'd6;

  // empty descriptor: zero counts and sums, inverted bounding box
  localparam logic [159:0] EMPTY = {10'd0, 10'd0, 12'd0, 21'd0, 21'd0,
                                    11'd0, 11'd2047, 11'd0, 11'd2047,
                                    10'd0, 10'd0, 10'd0, 12'd0};

  function automatic logic [9:0] add10(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[10] ? 10'd1023 : sum[9:0];
  endfunction

  function automatic logic [11:0] add12(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[12] ? 12'd4095 : sum[11:0];
  endfunction

  function automatic logic [20:0] add21(input logic [20:0] a, input logic [20:0] b);
    logic [21:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[21] ? 21'h1FFFFF : sum[20:0];
  endfunction

  function automatic logic [10:0] min11(input logic [10:0] a, input logic [10:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic [10:0] max11(input logic [10:0] a, input logic [10:0] b);
    return a > b ? a : b;
  endfunction

  function automatic logic [159:0] merge(input logic [159:0] a, input logic [159:0] b);
    logic [159:0] m;
    m[11:0]    = add12(a[11:0], b[11:0]);
    m[21:12]   = add10(a[21:12], b[21:12]);
    m[31:22]   = add10(a[31:22], b[31:22]);
    m[41:32]   = add10(a[41:32], b[41:32]);
    m[52:42]   = min11(a[52:42], b[52:42]);
    m[63:53]   = max11(a[63:53], b[63:53]);
    m[74:64]   = min11(a[74:64], b[74:64]);
    m[85:75]   = max11(a[85:75], b[85:75]);
    m[106:86]  = add21(a[106:86], b[106:86]);
    m[127:107] = add21(a[127:107], b[127:107]);
    m[139:128] = a[139:128] > b[139:128] ? a[139:128] : b[139:128];
    m[149:140] = add10(a[149:140], b[149:140]);
    m[159:150] = add10(a[159:150], b[159:150]);
    return m;
  endfunction

  function automatic logic reads(input logic [2:0] kind);
    return kind == OP_ACC_READ || kind == OP_RMW_STATS || kind == OP_RMW_ACC || kind == OP_BLOB_READ;
  endfunction

  function automatic logic writes(input logic [2:0] kind);
    return kind == OP_WRITE_NEW || kind == OP_RMW_STATS || kind == OP_RMW_ACC;
  endfunction

  function automatic logic uses_stats(input logic [2:0] kind);
    return kind == OP_ACC_STATS || kind == OP_WRITE_NEW || kind == OP_RMW_STATS;
  endfunction

  // ------------------------------------------------------------------
  // Issue and delay stages

  logic [4:1] stage_valid;
  logic [2:0] stage_kind [1:4];
  logic [8:0] stage_addr [1:4];

  assign ds_rd_en = op_valid && reads(op_kind);
  assign ds_rd_addr = op_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int s = 1; s <= 4; s++) begin
        stage_kind[s] <= '0;
        stage_addr[s] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[3:1], op_valid};
      stage_kind[1] <= op_kind;
      stage_addr[1] <= op_addr;
      for (int s = 2; s <= 4; s++) begin
        stage_kind[s] <= stage_kind[s-1];
        stage_addr[s] <= stage_addr[s-1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: capture is valid; travel register, statistics and forwarding
  // matches for stage 4

  logic         write_valid;
  logic [8:0]   write_addr;
  logic [159:0] write_data;
  logic [3:1]   history_valid;
  logic [8:0]   history_addr [1:4];
  logic [159:0] history_data [1:4];

  logic [159:0] travel;
  logic [159:0] stats;
  logic [4:1]   forward;
  logic         stage3_reads;
  logic         stage3_stats;
  logic [11:0]  run_length;

  assign stage3_reads = stage_valid[3] && reads(stage_kind[3]);
  assign stage3_stats = stage_valid[3] && uses_stats(stage_kind[3]);
  assign stats_pop = stage3_stats;
  assign run_length = {1'b0, run_stats[21:11]} - {1'b0, run_stats[10:0]} + 12'd1;

  always_ff @(posedge clk) begin
    if (stage3_reads)
      travel <= ds_rd_data;
    if (stage3_stats) begin
      stats[11:0] <= run_length;
      stats[21:12] <= run_stats[42:33];
      stats[31:22] <= run_stats[52:43];
      stats[41:32] <= run_stats[62:53];
      stats[52:42] <= run_stats[10:0];
      stats[63:53] <= run_stats[21:11];
      stats[74:64] <= run_stats[32:22];
      stats[85:75] <= run_stats[32:22];
      stats[106:86] <= run_stats[83:63];
      stats[127:107] <= run_stats[104:84];
      stats[139:128] <= run_stats[116:105];
      stats[149:140] <= run_stats[126:117];
      stats[159:150] <= run_stats[136:127];
    end
  end

  // Forwarding depth: a read issued in cycle t is performed at edge t+2 and
  // merged in cycle t+4, and the write of an operation merged in cycle m is
  // issued in m+1 and performed at m+3. Our own write lands at edge t+7, so
  // the depth (write edge minus read edge) is 5 and the writes issued in
  // cycles t to t+4 are missing from the read data. The youngest of them
  // never matters: the labeler issues no read right after a write to the
  // same slot (a run end is followed by a run start, a line end or a read of
  // the other half), so the other four come from the write-back history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= '0;
    end else begin
      forward[1] <= write_valid && write_addr == stage_addr[3];
      forward[2] <= history_valid[1] && history_addr[1] == stage_addr[3];
      forward[3] <= history_valid[2] && history_addr[2] == stage_addr[3];
      forward[4] <= history_valid[3] && history_addr[3] == stage_addr[3];
    end
  end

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
    if (reset_seen && stage3_reads && stage_valid[4] && writes(stage_kind[4]))
      assert (stage_addr[4] != stage_addr[3])
      else $error("%m: descriptor read right after a write of the same slot");
  end

  // ------------------------------------------------------------------
  // Stage 4: merge

  logic [159:0] accumulator;
  logic [159:0] stored;
  logic [159:0] operand_a;
  logic [159:0] operand_b;
  logic [159:0] merged;
  logic [2:0]   kind4;

  assign kind4 = stage_kind[4];

  always_comb begin
    if (forward[1])
      stored = history_data[1];
    else if (forward[2])
      stored = history_data[2];
    else if (forward[3])
      stored = history_data[3];
    else if (forward[4])
      stored = history_data[4];
    else
      stored = travel;
  end

  assign operand_a = kind4 == OP_ACC_STATS || kind4 == OP_WRITE_NEW ? stats : stored;
  assign operand_b = kind4 == OP_RMW_STATS ? stats : accumulator;
  assign merged = merge(operand_a, operand_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= EMPTY;
    end else if (discard) begin
      // an aborted frame can leave the open run's partial sum here
      accumulator <= EMPTY;
    end else if (stage_valid[4]) begin
      if (kind4 == OP_ACC_READ || kind4 == OP_ACC_STATS)
        accumulator <= merged;
      else if (kind4 == OP_WRITE_NEW || kind4 == OP_RMW_ACC)
        accumulator <= EMPTY;
    end
  end

  // write-back register and write history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      history_valid <= '0;
      for (int h = 1; h <= 4; h++)
        history_addr[h] <= '0;
    end else begin
      write_valid <= stage_valid[4] && writes(kind4);
      write_addr <= stage_addr[4];
      history_valid <= {history_valid[2:1], write_valid};
      history_addr[1] <= write_addr;
      for (int h = 2; h <= 4; h++)
        history_addr[h] <= history_addr[h-1];
    end
  end

  always_ff @(posedge clk) begin
    write_data <= merged;
    history_data[1] <= write_data;
    for (int h = 2; h <= 4; h++)
      history_data[h] <= history_data[h-1];
  end

  assign ds_wr_en = write_valid;
  assign ds_wr_addr = write_addr;
  assign ds_wr_data = write_data;

  // ------------------------------------------------------------------
  // Finished blobs

  localparam int SLOT_BITS = $clog2(BLOB_SLOTS);

  logic [159:0]       blob_entry [BLOB_SLOTS];
  logic [SLOT_BITS-1:0] blob_write;
  logic [SLOT_BITS-1:0] blob_read;
  logic [SLOT_BITS:0]   blob_count;
  logic [2:0]           blob_in_flight;
  logic                 blob_push;
  logic                 blob_pop;
  logic                 blob_issue;

  assign blob_issue = op_valid && op_kind == OP_BLOB_READ;
  assign blob_push = stage_valid[4] && kind4 == OP_BLOB_READ;
  assign blob_pop = blob_valid && blob_ready;
  assign blob_valid = blob_count != '0;
  assign blob_desc = blob_entry[blob_read];
  assign blob_space = 4'(blob_count) + 4'(blob_in_flight) < 4'(BLOB_SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blob_write <= '0;
      blob_read <= '0;
      blob_count <= '0;
      blob_in_flight <= '0;
    end else begin
      if (blob_issue && !blob_push)
        blob_in_flight <= blob_in_flight + 3'd1;
      else if (blob_push && !blob_issue)
        blob_in_flight <= blob_in_flight - 3'd1;
      if (discard) begin
        blob_write <= '0;
        blob_read <= '0;
        blob_count <= '0;
      end else begin
        if (blob_push)
          blob_write <= blob_write + 1'b1;
        if (blob_pop)
          blob_read <= blob_read + 1'b1;
        if (blob_push && !blob_pop)
          blob_count <= blob_count + 1'b1;
        else if (blob_pop && !blob_push)
          blob_count <= blob_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blob_push)
      blob_entry[blob_write] <= stored;
  end

  assign busy = stage_valid != '0 || write_valid;

endmodule
