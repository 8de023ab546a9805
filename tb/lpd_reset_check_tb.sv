// Four-state check that no control output of lyssa_lpd is unknown once the three resets have been released
`timescale 1ns / 1ps

module lpd_reset_check_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real PIX_HALF_PERIOD = 6.25;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 16;
  localparam int IDLE_CYCLES = 200;
  localparam int ACCESS_TIMEOUT = 50;
  localparam int CONTROL_BITS = 21;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready = 1'b0;
  logic        res_tlast;
  logic [15:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [15:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  lyssa_lpd dut (.*);

  // clocks
  // axi_clk is core_clk divided by two. Both toggle in one process and time step, so their rising edges coincide.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #(PIX_HALF_PERIOD) pix_clk = ~pix_clk;
  end

  // control outputs
  wire [CONTROL_BITS-1:0] controls = {
    res_tvalid, res_tlast, axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid,
    axil_rresp, mbist_done, mbist_fail, scan_out
  };

  function automatic string control_name(int bit_index);
    string names[CONTROL_BITS] = '{
      "res_tvalid", "res_tlast", "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[1]", "axil_bresp[0]",
      "axil_arready", "axil_rvalid", "axil_rresp[1]", "axil_rresp[0]", "mbist_done", "mbist_fail",
      "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]",
      "scan_out[0]"
    };
    return names[CONTROL_BITS - 1 - bit_index];
  endfunction

  bit checking = 1'b0;
  int checked_cycles = 0;
  int failed_samples = 0;

  // Outputs are sampled half a core period after each edge, where every register has settled. The interface also
  // holds scan_out low while test_mode is low, which stitching must keep.
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if (scan_out !== 8'h00) begin
        failed_samples++;
        if (failed_samples <= 10)
          $display("CHECK FAIL: scan_out is %b while test_mode is low at %0.3f ns", scan_out, $realtime);
      end
      for (int i = 0; i < CONTROL_BITS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          failed_samples++;
          if (failed_samples <= 10)
            $display("CHECK FAIL: %s is %b at %0.3f ns", control_name(i), controls[i], $realtime);
        end
      end
    end
  end

  // AXI4-Lite accesses
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int edges = 0;
    @(posedge axi_clk);
    #1;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while ((axil_awvalid || axil_wvalid || !axil_bvalid) && edges < ACCESS_TIMEOUT) begin
      @(posedge axi_clk);
      edges++;
      if (axil_awready)
        axil_awvalid <= 1'b0;
      if (axil_wready)
        axil_wvalid <= 1'b0;
    end
    #1;
    axil_bready = 1'b0;
    if (edges >= ACCESS_TIMEOUT)
      $display("CHECK FAIL: write to 0x%h got no response", address);
    else
      $display("write 0x%h: bresp %b after %0d axi_clk edges", address, axil_bresp, edges);
  endtask

  task automatic axi_read(input logic [15:0] address);
    int edges = 0;
    @(posedge axi_clk);
    #1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    while ((axil_arvalid || !axil_rvalid) && edges < ACCESS_TIMEOUT) begin
      @(posedge axi_clk);
      edges++;
      if (axil_arready)
        axil_arvalid <= 1'b0;
    end
    #1;
    axil_rready = 1'b0;
    if (edges >= ACCESS_TIMEOUT)
      $display("CHECK FAIL: read of 0x%h got no response", address);
    else
      $display("read 0x%h: 0x%h rresp %b after %0d axi_clk edges", address, axil_rdata, axil_rresp, edges);
  endtask

  // resets, released one by one away from the clock edges
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #2.9 pix_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #1.7 core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #5.3 axi_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    axi_write(16'h0004, 32'h0000_0000);
    axi_read(16'h0000);
    axi_read(16'h0008);
    repeat (10) @(posedge core_clk);
    checking = 1'b0;

    if (failed_samples == 0 && checked_cycles > IDLE_CYCLES)
      $display("RESET CHECK PASS: %0d control bits known in %0d core cycles", CONTROL_BITS, checked_cycles);
    else
      $display("RESET CHECK FAIL: %0d failed samples of the control outputs in %0d core cycles", failed_samples, checked_cycles);
    $finish;
  end

endmodule
