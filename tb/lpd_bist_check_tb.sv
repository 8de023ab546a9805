// Memory BIST of lyssa_lpd entered in mid-frame, on good macros and then with a stuck-at cell in each macro in turn
`timescale 1ns / 1ps

// The bench reaches into each macro's array by its instance path, which differs between RTL and netlist.
`ifdef NETLIST
  `define ARRAY_RL0 dut.\u_labeler.u_rl0.g_256x32.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_RL1 dut.\u_labeler.u_rl1.g_256x32.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_MT dut.\u_labeler.u_mt.g_512x16.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS0 dut.\u_labeler.g_ds[0].u_ds.g_512x32.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS1 dut.\u_labeler.g_ds[1].u_ds.g_512x32.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS2 dut.\u_labeler.g_ds[2].u_ds.g_512x32.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS3 dut.\u_labeler.g_ds[3].u_ds.g_512x32.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS4 dut.\u_labeler.g_ds[4].u_ds.g_512x32.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_TS dut.\u_tracker.u_ts.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TH dut.\u_tracker.u_th.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR0 dut.\u_tree_lanes.g_macro[0].u_tr.g_64x64.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR1 dut.\u_tree_lanes.g_macro[1].u_tr.g_64x64.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR2 dut.\u_tree_lanes.g_macro[2].u_tr.g_64x64.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR3 dut.\u_tree_lanes.g_macro[3].u_tr.g_64x64.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR4 dut.\u_tree_lanes.g_macro[4].u_tr.g_64x64.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
`else
  `define ARRAY_RL0 dut.u_labeler.u_rl0.g_256x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_RL1 dut.u_labeler.u_rl1.g_256x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_MT dut.u_labeler.u_mt.g_512x16.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS0 dut.u_labeler.g_ds[0].u_ds.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS1 dut.u_labeler.g_ds[1].u_ds.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS2 dut.u_labeler.g_ds[2].u_ds.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS3 dut.u_labeler.g_ds[3].u_ds.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_DS4 dut.u_labeler.g_ds[4].u_ds.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define ARRAY_TS dut.u_tracker.u_ts.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TH dut.u_tracker.u_th.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR0 dut.u_tree_lanes.g_macro[0].u_tr.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR1 dut.u_tree_lanes.g_macro[1].u_tr.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR2 dut.u_tree_lanes.g_macro[2].u_tr.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR3 dut.u_tree_lanes.g_macro[3].u_tr.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define ARRAY_TR4 dut.u_tree_lanes.g_macro[4].u_tr.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`endif

module lpd_bist_check_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real PIX_HALF_PERIOD = 6.25;
  localparam int FRAME_WIDTH = 64;
  localparam int FRAME_HEIGHT = 32;
  localparam int LINE_BLANKING = 24;
  localparam int BIST_LINE = 12;
  localparam int BIST_TIMEOUT = 20000;
  localparam int FAULT_ADDRESS = 7;
  localparam int FAULT_BIT = 3;
  localparam int MACROS = 15;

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
  logic        res_tready = 1'b1;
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

  int errors = 0;

  function automatic void fail(string reason);
    errors++;
    $display("CHECK FAIL: %s (%0.3f ns)", reason, $realtime);
  endfunction

  // stuck-at-0 cell
  // The cell is cleared after every edge, so each write of a one to it is lost before the next read. Macros are
  // numbered as in FAILED_MACROS.
  bit fault_on = 1'b0;
  int fault_macro = 0;

  always @(negedge core_clk) begin
    if (fault_on)
      case (fault_macro)
        0: `ARRAY_RL0[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        1: `ARRAY_RL1[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        2: `ARRAY_MT[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        3: `ARRAY_DS0[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        4: `ARRAY_DS1[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        5: `ARRAY_DS2[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        6: `ARRAY_DS3[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        7: `ARRAY_DS4[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        8: `ARRAY_TS[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        9: `ARRAY_TH[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        10: `ARRAY_TR0[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        11: `ARRAY_TR1[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        12: `ARRAY_TR2[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        13: `ARRAY_TR3[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        14: `ARRAY_TR4[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        default: ;
      endcase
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
    while ((axil_awvalid || axil_wvalid || axil_bvalid !== 1'b1) && edges < 50) begin
      @(posedge axi_clk);
      edges++;
      if (axil_awready)
        axil_awvalid <= 1'b0;
      if (axil_wready)
        axil_wvalid <= 1'b0;
    end
    #1;
    axil_bready = 1'b0;
    if (edges >= 50 || axil_bresp !== 2'b00)
      fail($sformatf("write of 0x%h to 0x%h: response %b", data, address, axil_bresp));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int edges = 0;
    @(posedge axi_clk);
    #1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    while ((axil_arvalid || axil_rvalid !== 1'b1) && edges < 50) begin
      @(posedge axi_clk);
      edges++;
      if (axil_arready)
        axil_arvalid <= 1'b0;
      data = axil_rdata;
      response = axil_rresp;
    end
    #1;
    axil_rready = 1'b0;
    if (edges >= 50)
      fail($sformatf("read of 0x%h got no response", address));
  endtask

  // pixel stream
  // Four bright white squares of 6 by 6 pixels on a dark frame
  function automatic logic [31:0] pixel(int x, int y);
    bit bright = (x % 16) >= 4 && (x % 16) < 10 && (y % 16) >= 3 && (y % 16) < 9;
    return {10'd512, 10'd512, bright ? 12'hF00 : 12'h040};
  endfunction

  bit frame_done = 1'b0;
  bit bist_now = 1'b0;

  task automatic send_frame();
    for (int y = 0; y < FRAME_HEIGHT; y++) begin
      for (int x = 0; x < FRAME_WIDTH; x++) begin
        @(posedge pix_clk);
        #1;
        pix_tvalid = 1'b1;
        pix_tdata = pixel(x, y);
        pix_tuser = x == 0 && y == 0;
        pix_tlast = x == FRAME_WIDTH - 1;
      end
      @(posedge pix_clk);
      #1;
      pix_tvalid = 1'b0;
      pix_tuser = 1'b0;
      pix_tlast = 1'b0;
      repeat (LINE_BLANKING) @(posedge pix_clk);
      if (y == BIST_LINE)
        bist_now = 1'b1;
    end
    frame_done = 1'b1;
  endtask

  // One BIST run: mbist_en rises away from the core edges, and the test must end within BIST_TIMEOUT cycles.
  int bist_cycles;
  logic bist_result;
  logic [31:0] bist_status;
  logic [1:0] bist_response;

  task automatic run_bist();
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    mbist_en = 1'b1;
    bist_cycles = 0;
    while (mbist_done !== 1'b1 && bist_cycles < BIST_TIMEOUT) begin
      @(posedge core_clk);
      bist_cycles++;
    end
    bist_result = mbist_fail;
    axi_read(16'h006C, bist_status, bist_response);
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    mbist_en = 1'b0;
    repeat (16) @(posedge core_clk);
    if (bist_cycles >= BIST_TIMEOUT)
      fail($sformatf("mbist_done did not rise within %0d core cycles", BIST_TIMEOUT));
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b 16 cycles after mbist_en fell", mbist_done, mbist_fail));
  endtask

  initial begin
    logic [31:0] id;
    logic [1:0] response;

    repeat (20) @(posedge core_clk);
    #2.9 pix_rst_n = 1'b1;
    #1.7 core_rst_n = 1'b1;
    #5.3 axi_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);

    // detection on, for a 64 by 32 frame
    axi_read(16'h0000, id, response);
    if (id !== 32'h4C504431)
      fail($sformatf("ID reads 0x%h", id));
    axi_write(16'h0010, (FRAME_HEIGHT << 16) | FRAME_WIDTH);
    axi_write(16'h0004, 32'h0000_0003);

    // good macros, entered while the frame streams in
    fork
      send_frame();
    join_none
    wait (bist_now);
    axi_read(16'h0008, id, response);
    $display("STATUS before BIST: 0x%h (FRAME_ACTIVE %b)", id, id[1]);
    if (id[1] !== 1'b1)
      fail("no frame in progress when BIST starts");
    run_bist();
    $display("FIGURE bist_cycles %0d", bist_cycles);
    $display("good macros: mbist_fail %b, MBIST_STATUS 0x%h (response %b)", bist_result, bist_status, bist_response);
    if (bist_result !== 1'b0)
      fail("mbist_fail is not 0 with good macros");
    if (bist_response == 2'b00 && bist_status[1:0] !== 2'b01)
      fail($sformatf("MBIST_STATUS reads 0x%h with good macros", bist_status));
    wait (frame_done);

    // one stuck-at-0 cell in each macro
    for (int macro = 0; macro < MACROS; macro++) begin
      fault_macro = macro;
      fault_on = 1'b1;
      run_bist();
      fault_on = 1'b0;
      $display("stuck-at-0 at word %0d bit %0d of macro %0d: mbist_fail %b, MBIST_STATUS 0x%h (response %b) after %0d cycles",
               FAULT_ADDRESS, FAULT_BIT, macro, bist_result, bist_status, bist_response, bist_cycles);
      if (bist_result !== 1'b1)
        fail($sformatf("mbist_fail is not 1 with a stuck-at cell in macro %0d", macro));
      if (bist_response !== 2'b00 || bist_status[30:16] !== 15'(1 << macro))
        fail($sformatf("MBIST_STATUS reads 0x%h (response %b), expected only macro %0d failed", bist_status,
                       bist_response, macro));
    end

    if (errors == 0)
      $display("BIST CHECK PASS: %0d core cycles from mbist_en to mbist_done, a fault in each of %0d macros found",
               bist_cycles, MACROS);
    else
      $display("BIST CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
