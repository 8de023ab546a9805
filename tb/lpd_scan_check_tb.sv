// Scan shift through all eight chains of the stitched lyssa_lpd netlist, each judged against its length in flops
`timescale 1ns / 1ps

module lpd_scan_check_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_CYCLES = 8192;

  logic        shift_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        axil_awready;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  // The tester drives all three clock ports from one 25 MHz source, with every reset released.
  lyssa_lpd dut (
    .pix_clk      (shift_clk),
    .pix_rst_n    (pix_rst_n),
    .pix_tdata    (pix_tdata),
    .pix_tvalid   (pix_tvalid),
    .pix_tuser    (pix_tuser),
    .pix_tlast    (pix_tlast),
    .core_clk     (shift_clk),
    .core_rst_n   (core_rst_n),
    .axi_clk      (shift_clk),
    .axi_rst_n    (axi_rst_n),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tready   (1'b0),
    .res_tlast    (res_tlast),
    .axil_awaddr  (16'h0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_araddr  (16'h0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  int                    length [CHAINS];
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  logic [31:0]           state [CHAINS];
  int                    cycles = 0;
  int                    failures = 0;
  int                    found;
  int                    value;
  string                 lengths = "";

  function automatic bit follows(int chain, int delay);
    for (int k = 0; k + delay < cycles; k++)
      if (observed[chain][k + delay] !== pattern[chain][k])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin

    for (int i = 0; i < CHAINS; i++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) || value < 1) begin
        $display("SCAN CHECK FAIL: no length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      lengths = $sformatf("%s %0d", lengths, value);
      cycles = length[i] + PATTERN_BITS > cycles ? length[i] + PATTERN_BITS : cycles;
      state[i] = 32'h9E37_79B9 * (i + 1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN CHECK FAIL: chains of up to %0d flops need more than %0d cycles", cycles - PATTERN_BITS, MAX_CYCLES);
      $finish;
    end

    // Each falling edge samples scan_out as the rising edges left it, and then drives the next scan_in bit.
    for (int k = 0; k < cycles; k++) begin
      @(negedge shift_clk);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][k] = scan_out[i];
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        pattern[i][k] = state[i][0];
        scan_in[i] = state[i][0];
      end
    end

    // A bit driven before rising edge k must appear after edge k + length.
    for (int i = 0; i < CHAINS; i++) begin
      if (follows(i, length[i])) begin
        $display("chain %0d: %0d bits out of scan_out[%0d] after %0d cycles, in order", i, cycles - length[i], i, length[i]);
      end else begin
        found = -1;
        failures++;
        for (int delay = 1; delay < cycles - 32 && found < 0; delay++)
          if (follows(i, delay))
            found = delay;
        if (found < 0)
          $display("CHECK FAIL: chain %0d (%0d flops): the pattern never appears on scan_out[%0d]", i, length[i], i);
        else
          $display("CHECK FAIL: chain %0d (%0d flops): the pattern appears after %0d cycles", i, length[i], found);
      end
    end

    if (failures == 0)
      $display("SCAN CHECK PASS: %0d chains shifted at 25 MHz, lengths%s", CHAINS, lengths);
    else
      $display("SCAN CHECK FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
