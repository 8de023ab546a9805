// March C- collar beside one macro
//
// While bist_start is high the collar runs up w0, up r0 w1, up r1 w0,
// down r0 w1, down r1 w0 and up r0, one operation a cycle, and compares every
// read once the wrapper has captured it. Dropping bist_start clears it.

module lpd_mbist_collar #(
  parameter int WORDS = 512,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     bist_start,
  input  logic [BITS-1:0]          read_data,
  output logic                     read_capture,
  output logic                     mem_enable,
  output logic                     mem_read,
  output logic                     mem_write,
  output logic [$clog2(WORDS)-1:0] mem_addr,
  output logic                     mem_data,
  output logic                     done,
  output logic                     fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  // element 6 means all operations are issued
  localparam logic [2:0] ELEMENT_END = 3'd6;

  logic [2:0]           element;
  logic [ADDR_BITS-1:0] count;
  logic                 second;
  logic                 issue;
  logic                 op_read;
  logic                 op_write;
  logic                 op_data;
  logic                 two_ops;
  logic                 descending;
  logic                 check;
  logic                 expect_capture;
  logic                 expect_check;
  logic                 mismatch;

  // current operation
  assign issue = element != ELEMENT_END;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign op_read = element != 3'd0 && !second;
  assign op_write = element == 3'd0 || second;
  assign op_data = op_read ? !element[0] : element[0];
  assign descending = element == 3'd3 || element == 3'd4;

  // The collar has no reset input, because the wrapper's reset is held low
  // for the whole test. It is cleared while bist_start is low instead, and
  // bist_start is low after every core reset.
  always_ff @(posedge clk) begin
    if (!bist_start) begin
      element <= 3'd0;
      count <= '0;
      second <= 1'b0;
    end else if (issue) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 1'b1;
        if (&count)
          element <= element + 1'b1;
      end
    end
  end

  // BIST pin registers
  always_ff @(posedge clk) begin
    if (!bist_start) begin
      mem_enable <= 1'b0;
      mem_read <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      mem_data <= 1'b0;
    end else begin
      mem_enable <= issue;
      mem_read <= issue && op_read;
      mem_write <= issue && op_write;
      if (issue) begin
        mem_addr <= count ^ {ADDR_BITS{descending}};
        mem_data <= op_data;
      end
    end
  end

  // read compare pipeline
  assign mismatch = |(read_data ^ {BITS{expect_check}});

  always_ff @(posedge clk) begin
    if (!bist_start) begin
      read_capture <= 1'b0;
      check <= 1'b0;
      expect_capture <= 1'b0;
      expect_check <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      read_capture <= mem_read;
      check <= read_capture;
      expect_capture <= mem_data;
      expect_check <= expect_capture;
      if (check && mismatch)
        fail <= 1'b1;
      if (!issue && !mem_read && !read_capture && !check)
        done <= 1'b1;
    end
  end

endmodule
