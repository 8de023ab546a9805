// Memory BIST controller
//
// When the synchronized mbist_en rises we hold the core logic in reset, wait a
// cycle, raise bist_en, wait another cycle and raise bist_start to all 15
// collars. The result is registered once every collar is done and holds until
// mbist_en falls, and leaving BIST takes the same steps in reverse.

module lpd_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic [14:0] macro_done,
  input  logic [14:0] macro_fail,
  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [14:0] bist_failed
);

  // Steps 1 to 4 enter BIST, step 5 runs the test and steps 6 to 9 leave it.
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_RUN  = 4'd5;
  localparam logic [3:0] STEP_LAST = 4'd9;

  logic [3:0] step;
  logic [3:0] step_next;
  logic       enable_synced;

  lpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_en (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (enable_synced)
  );

  // entry and exit sequence
  always_comb begin
    step_next = step + 4'd1;
    if (step == STEP_IDLE && !enable_synced)
      step_next = STEP_IDLE;
    else if (step == STEP_RUN && enable_synced)
      step_next = STEP_RUN;
    else if (step == STEP_LAST)
      step_next = STEP_IDLE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      bist_hold <= 1'b0;
      bist_en <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      step <= step_next;
      bist_hold <= step_next != STEP_IDLE;
      bist_en <= step_next >= 4'd3 && step_next <= 4'd7;
      bist_start <= step_next == STEP_RUN;
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      bist_failed <= '0;
    end else if (bist_start && enable_synced) begin
      if (&macro_done) begin
        mbist_done <= 1'b1;
        mbist_fail <= |macro_fail;
        bist_failed <= macro_fail;
      end
    end else begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      bist_failed <= '0;
    end
  end

endmodule
