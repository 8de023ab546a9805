// Two-port SRAM wrapper, write on port A and read on port B

module lpd_sram_2p #(
  parameter int WORDS = 512,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [BITS-1:0]          wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [BITS-1:0]          rd_data,
  input  logic                     bist_en,
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic                 write_q;
  logic [ADDR_BITS-1:0] write_addr_q;
  logic [BITS-1:0]      write_data_q;
  logic                 read_q;
  logic [ADDR_BITS-1:0] read_addr_q;
  logic                 read_done_q;
  logic                 bist_en_q;
  logic                 capture_rst_n;
  logic                 bist_capture;
  logic                 bist_enable;
  logic                 bist_read;
  logic                 bist_write;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_data;
  logic [BITS-1:0]      dout_b;

  // driver registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      write_q <= wr_en;
      read_q <= rd_en;
      read_done_q <= read_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      write_data_q <= '0;
    end else if (wr_en) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_addr_q <= '0;
    else if (rd_en)
      read_addr_q <= rd_addr;
  end

  // BIST_EN pin register. It follows bist_en from the controller, which is
  // cleared by every core reset, so it needs no reset of its own. A core
  // reset in the middle of a test drops bist_en and bist_start together, so
  // the pin is held for one more cycle after a collar access to keep that
  // access clear of the change.
  always_ff @(posedge clk) begin
    bist_en_q <= bist_en || bist_enable;
  end

  // Read capture. The collar compares its reads here while the functional
  // reset is held low, so this register is only reset outside BIST.
  assign capture_rst_n = rst_n | bist_en_q;

  always_ff @(posedge clk or negedge capture_rst_n) begin
    if (!capture_rst_n)
      rd_data <= '0;
    else if (read_done_q || bist_capture)
      rd_data <= dout_b;
  end

  // March C- collar
  lpd_mbist_collar #(
    .WORDS (WORDS),
    .BITS  (BITS)
  ) u_collar (
    .clk          (clk),
    .bist_start   (bist_start),
    .read_data    (rd_data),
    .read_capture (bist_capture),
    .mem_enable   (bist_enable),
    .mem_read     (bist_read),
    .mem_write    (bist_write),
    .mem_addr     (bist_addr),
    .mem_data     (bist_data),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // macro, port A only writes
  // verilator lint_off PINCONNECTEMPTY
  generate
    if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_q),
        .A_WEN       (write_q),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({BITS{bist_data}}),
        .A_BIST_BM   ({BITS{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_q),
        .B_WEN       (1'b0),
        .B_REN       (read_q),
        .B_ADDR      (read_addr_q),
        .B_DIN       ({BITS{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (dout_b),
        .B_BM        ({BITS{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en_q),
        .B_BIST_MEN  (bist_read),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b1}})
      );
    end else if (WORDS == 512 && BITS == 16) begin : g_512x16
      RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_q),
        .A_WEN       (write_q),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({BITS{bist_data}}),
        .A_BIST_BM   ({BITS{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_q),
        .B_WEN       (1'b0),
        .B_REN       (read_q),
        .B_ADDR      (read_addr_q),
        .B_DIN       ({BITS{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (dout_b),
        .B_BM        ({BITS{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en_q),
        .B_BIST_MEN  (bist_read),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b1}})
      );
    end else begin : g_512x32
      RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_q),
        .A_WEN       (write_q),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({BITS{bist_data}}),
        .A_BIST_BM   ({BITS{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_q),
        .B_WEN       (1'b0),
        .B_REN       (read_q),
        .B_ADDR      (read_addr_q),
        .B_DIN       ({BITS{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (dout_b),
        .B_BM        ({BITS{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en_q),
        .B_BIST_MEN  (bist_read),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b1}})
      );
    end
  endgenerate
  // verilator lint_on PINCONNECTEMPTY

  // No access may fall in the cycle before, of or after a change of the
  // BIST_EN pins. The macros leave such an access undefined.
  logic access;
  logic access_last;
  logic bist_en_last;
  logic bist_switched_last;
  logic check_armed;

  // These two alone start at zero, because they must wait out the random
  // start values of every other register.
  // verilator lint_off PROCASSINIT
  logic       reset_seen = 1'b0;
  logic [3:0] reset_cycles = 4'd0;
  // verilator lint_on PROCASSINIT

  assign access = write_q | read_q | bist_enable;

  always_ff @(posedge clk) begin
    access_last <= access;
    bist_en_last <= bist_en_q;
    bist_switched_last <= bist_en_q != bist_en_last;
  end

  // The check starts eight cycles after the functional reset is first seen.
  // Until then the pin register and the history above may still hold their
  // power-up values, and so may the controller that drives them.
  assign check_armed = reset_cycles[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !check_armed)
      reset_cycles <= reset_cycles + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (check_armed && (bist_en_q != bist_en_last || bist_switched_last))
      assert (!access && !access_last)
      else $error("%m: macro access next to a BIST_EN change");
  end

endmodule
