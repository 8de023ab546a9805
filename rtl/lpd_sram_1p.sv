// Single-port SRAM wrapper

module lpd_sram_1p #(
  parameter int WORDS = 256,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  input  logic [BITS-1:0]          wmask,
  output logic [BITS-1:0]          rdata,
  input  logic                     bist_en,
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic                 enable_q;
  logic                 write_q;
  logic                 read_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [BITS-1:0]      wdata_q;
  logic [BITS-1:0]      wmask_q;
  logic                 read_done_q;
  logic                 bist_en_q;
  logic                 capture_rst_n;
  logic                 bist_capture;
  logic                 bist_enable;
  logic                 bist_read;
  logic                 bist_write;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_data;
  logic [BITS-1:0]      dout;

  // driver registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      enable_q <= en;
      write_q <= en && we;
      read_q <= en && !we;
      read_done_q <= read_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      addr_q <= '0;
    else if (en)
      addr_q <= addr;
  end

  // The mask resets to all ones, so a mask tied high needs no flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_q <= '0;
      wmask_q <= '1;
    end else if (en && we) begin
      wdata_q <= wdata;
      wmask_q <= wmask;
    end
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
      rdata <= '0;
    else if (read_done_q || bist_capture)
      rdata <= dout;
  end

  // March C- collar
  lpd_mbist_collar #(
    .WORDS (WORDS),
    .BITS  (BITS)
  ) u_collar (
    .clk          (clk),
    .bist_start   (bist_start),
    .read_data    (rdata),
    .read_capture (bist_capture),
    .mem_enable   (bist_enable),
    .mem_read     (bist_read),
    .mem_write    (bist_write),
    .mem_addr     (bist_addr),
    .mem_data     (bist_data),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // macro
  generate
    if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (read_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask_q),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({BITS{bist_data}}),
        .A_BIST_BM   ({BITS{1'b1}})
      );
    end else if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (read_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask_q),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({BITS{bist_data}}),
        .A_BIST_BM   ({BITS{1'b1}})
      );
    end else begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (read_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask_q),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({BITS{bist_data}}),
        .A_BIST_BM   ({BITS{1'b1}})
      );
    end
  endgenerate

  // No access may fall in the cycle before, of or after a change of the
  // BIST_EN pin. The macro leaves such an access undefined.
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

  assign access = enable_q | bist_enable;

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
