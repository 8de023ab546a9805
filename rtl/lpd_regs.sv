// AXI4-Lite registers, counters and the tree store's load path
//
// The slave takes an access on one axi_clk edge and carries it out on the
// next, where a read is sampled before a write of the same edge lands.
// Settings live in the axi domain, and TREES_VALID, the counters and the tree
// store requests in the core domain. axi_clk is timed as a synchronous half of
// core_clk, so signals pass directly, and an edge detector turns each request
// that lasts one axi cycle into a single core-cycle pulse.

module lpd_regs #(
  parameter int LANES = 6
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // byte address bits 1 and 0 are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        cfg_enable,
  output logic        cfg_trees_valid,
  output logic [10:0] cfg_width,
  output logic [10:0] cfg_height,
  output logic [11:0] cfg_level0,
  output logic [11:0] cfg_level1,
  output logic [11:0] cfg_level2,
  output logic [11:0] cfg_level3,
  output logic [9:0]  cfg_red_margin,
  output logic [9:0]  cfg_white_tol,
  output logic [11:0] cfg_min_area,
  output logic [11:0] cfg_match_dist,
  output logic [10:0] cfg_pair_dx,
  output logic [10:0] cfg_pair_dy,
  output logic [19:0] cfg_score_threshold,

  output logic        tree_req,
  output logic        tree_we,
  output logic [5:0]  tree_index,
  output logic [3:0]  tree_word,
  output logic [31:0] tree_wdata,
  output logic [3:0]  tree_wstrb,
  input  logic        tree_ack,
  input  logic [31:0] tree_rdata,

  input  logic        cnt_runs_dropped,
  input  logic        cnt_events_dropped,
  input  logic        cnt_blobs_dropped,
  input  logic        cnt_pairs_dropped,
  input  logic        cnt_frames_discarded,
  input  logic        cnt_short_frames,
  input  logic        cnt_frames_done,
  input  logic [7:0]  last_blobs,
  input  logic [12:0] last_pairs,
  input  logic [12:0] last_accepted,
  input  logic [19:0] score_cycles,
  input  logic        frame_active,
  input  logic        tail_active,
  input  logic        core_idle,
  input  logic        bist_hold,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [14:0] bist_failed
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h4C504431;

  localparam int COUNTERS = 7;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_TAKE,
    PORT_TREE,
    PORT_RESP
  } port_state_t;

  // decode of word addresses (byte address bits 15 to 2)
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic is_tree(input logic [13:0] word);
    return word[13:10] == 4'h1;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic is_core(input logic [13:0] word);
    return word == 14'h0002 || (word >= 14'h0010 && word <= 14'h001B) || is_tree(word);
  endfunction

  function automatic logic is_mapped(input logic [13:0] word);
    if (is_tree(word))
      return word[3:0] <= 4'd9;
    return word <= 14'h0002 || (word >= 14'h0004 && word <= 14'h000B) || is_core(word);
  endfunction

  // core state as seen by the port
  logic [3:0] core_start;
  logic       core_running;
  logic       lanes_idle;
  logic       tree_allowed;

  // The port keeps answering SLVERR for four core cycles after the core's
  // synchronized reset releases. An access taken on either of the first two
  // axi_clk edges after core_rst_n rises is decided while this is still low,
  // whichever phase of axi_clk the release falls on.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_start <= '0;
    else
      core_start <= {core_start[2:0], 1'b1};
  end

  assign core_running = core_start[3];
  assign lanes_idle = !cfg_enable && !frame_active && core_idle;
  assign tree_allowed = lanes_idle && core_running && !bist_hold;

  // write port

  port_state_t write_state;
  logic [13:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [1:0]  write_resp;
  logic        write_refused;
  logic        address_taken;
  logic        data_taken;
  logic        address_done;
  logic        data_done;
  logic        ctrl_level;
  logic        ctrl_trees_valid;
  logic        ctrl_clear;

  logic        tree_busy;
  logic        tree_for_read;
  logic        tree_owner_read;
  logic        tree_serve_read;
  logic        tree_serve_write;
  logic        tree_finish;
  logic        tree_failed;
  logic        tree_level;
  logic        tree_done;
  logic [31:0] tree_data;

  always_comb begin
    write_resp = RESP_OKAY;
    if (!is_mapped(write_addr))
      write_resp = RESP_DECERR;
    else if (is_core(write_addr) && !core_running)
      write_resp = RESP_SLVERR;
  end

  // An unmapped word answers OKAY but stays refused, here and on the read
  // side, so that an unmapped tree word starts no tree access.
  assign write_refused = write_resp != RESP_OKAY;

  // The ready outputs are high while the port is idle and come straight from
  // the reset synchronizer and state registers. That lets the first access
  // after axi_rst_n be taken on the edge after the synchronized reset
  // releases, and keeps every input out of the output paths. The two write
  // channels may therefore also be taken on different edges.
  assign axil_awready = axi_rst_n && write_state == PORT_IDLE && !address_taken;
  assign axil_wready = axi_rst_n && write_state == PORT_IDLE && !data_taken;
  assign address_done = address_taken || (axil_awvalid && axil_awready);
  assign data_done = data_taken || (axil_wvalid && axil_wready);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_state <= PORT_IDLE;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      write_addr <= '0;
      write_data <= '0;
      write_strb <= '0;
    end else begin
      case (write_state)
        PORT_IDLE: begin
          if (axil_awvalid && axil_awready)
            write_addr <= axil_awaddr[15:2];
          if (axil_wvalid && axil_wready) begin
            write_data <= axil_wdata;
            write_strb <= axil_wstrb;
          end
          if (address_done && data_done) begin
            write_state <= PORT_TAKE;
            address_taken <= 1'b0;
            data_taken <= 1'b0;
          end else begin
            address_taken <= address_done;
            data_taken <= data_done;
          end
        end
        PORT_TAKE: begin
          if (is_tree(write_addr) && !write_refused) begin
            write_state <= PORT_TREE;
          end else begin
            write_state <= PORT_RESP;
            axil_bvalid <= 1'b1;
            axil_bresp <= write_resp == RESP_DECERR ? RESP_OKAY : write_resp;
          end
        end
        PORT_TREE: begin
          if (tree_finish && !tree_owner_read) begin
            write_state <= PORT_RESP;
            axil_bvalid <= 1'b1;
            axil_bresp <= tree_failed ? RESP_SLVERR : RESP_OKAY;
          end
        end
        PORT_RESP: begin
          if (axil_bready) begin
            write_state <= PORT_IDLE;
            axil_bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // settings
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_width <= 11'd1920;
      cfg_height <= 11'd1280;
      cfg_level0 <= 12'h800;
      cfg_level1 <= 12'hA00;
      cfg_level2 <= 12'hC00;
      cfg_level3 <= 12'hE00;
      cfg_red_margin <= 10'd64;
      cfg_white_tol <= 10'd48;
      cfg_min_area <= 12'd4;
      cfg_match_dist <= 12'd64;
      cfg_pair_dx <= 11'd400;
      cfg_pair_dy <= 11'd32;
      cfg_score_threshold <= 20'd0;
    end else if (write_state == PORT_TAKE) begin
      case (write_addr)
        14'h0001: begin
          cfg_enable <= write_data[0];
        end
        14'h0004: begin
          cfg_width <= write_data[10:0];
          cfg_height <= write_data[26:16];
        end
        14'h0005: begin
          cfg_level0 <= write_data[11:0];
          cfg_level1 <= write_data[27:16];
        end
        14'h0006: begin
          cfg_level2 <= write_data[11:0];
          cfg_level3 <= write_data[27:16];
        end
        14'h0007: begin
          cfg_red_margin <= write_data[9:0];
          cfg_white_tol <= write_data[25:16];
        end
        14'h0008: begin
          cfg_min_area <= write_data[11:0];
        end
        14'h0009: begin
          cfg_match_dist <= write_data[11:0];
        end
        14'h000A: begin
          cfg_pair_dx <= write_data[10:0];
          cfg_pair_dy <= write_data[26:16];
        end
        14'h000B: begin
          cfg_score_threshold <= write_data[19:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CTRL write towards the core, one axi cycle long
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ctrl_level <= 1'b0;
      ctrl_trees_valid <= 1'b0;
      ctrl_clear <= 1'b0;
    end else begin
      ctrl_level <= write_state == PORT_TAKE && write_addr == 14'h0001 && core_running;
      if (write_state == PORT_TAKE) begin
        ctrl_trees_valid <= write_data[1];
        ctrl_clear <= write_data[8];
      end
    end
  end

  // read port

  port_state_t read_state;
  logic [13:0] read_addr;
  logic [1:0]  read_resp;
  logic [31:0] read_value;
  logic [15:0] counter [COUNTERS];

  always_comb begin
    read_resp = RESP_OKAY;
    if (!is_mapped(read_addr))
      read_resp = RESP_DECERR;
    else if (is_core(read_addr) && !core_running)
      read_resp = RESP_SLVERR;
  end

  always_comb begin
    read_value = '0;
    case (read_addr)
      14'h0000: read_value = ID_VALUE;
      14'h0001: read_value = {30'd0, cfg_trees_valid, cfg_enable};
      14'h0002: read_value = {20'd0, 4'(LANES), 4'd0, bist_hold, tail_active, frame_active, lanes_idle};
      14'h0004: read_value = {5'd0, cfg_height, 5'd0, cfg_width};
      14'h0005: read_value = {4'd0, cfg_level1, 4'd0, cfg_level0};
      14'h0006: read_value = {4'd0, cfg_level3, 4'd0, cfg_level2};
      14'h0007: read_value = {6'd0, cfg_white_tol, 6'd0, cfg_red_margin};
      14'h0008: read_value = {20'd0, cfg_min_area};
      14'h0009: read_value = {20'd0, cfg_match_dist};
      14'h000A: read_value = {5'd0, cfg_pair_dy, 5'd0, cfg_pair_dx};
      14'h000B: read_value = {12'd0, cfg_score_threshold};
      14'h0010: read_value = {16'd0, counter[0]};
      14'h0011: read_value = {16'd0, counter[1]};
      14'h0012: read_value = {16'd0, counter[2]};
      14'h0013: read_value = {16'd0, counter[3]};
      14'h0014: read_value = {16'd0, counter[4]};
      14'h0015: read_value = {16'd0, counter[5]};
      14'h0016: read_value = {16'd0, counter[6]};
      14'h0017: read_value = {24'd0, last_blobs};
      14'h0018: read_value = {19'd0, last_pairs};
      14'h0019: read_value = {19'd0, last_accepted};
      14'h001A: read_value = {12'd0, score_cycles};
      14'h001B: read_value = {1'b0, bist_failed, 14'd0, bist_fail, bist_done};
      default: read_value = '0;
    endcase
  end

  assign axil_arready = axi_rst_n && read_state == PORT_IDLE;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_state <= PORT_IDLE;
      axil_rvalid <= 1'b0;
      axil_rresp <= RESP_OKAY;
      axil_rdata <= '0;
      read_addr <= '0;
    end else begin
      case (read_state)
        PORT_IDLE: begin
          if (axil_arvalid) begin
            read_state <= PORT_TAKE;
            read_addr <= axil_araddr[15:2];
          end
        end
        PORT_TAKE: begin
          if (is_tree(read_addr) && read_resp == RESP_OKAY) begin
            read_state <= PORT_TREE;
          end else begin
            read_state <= PORT_RESP;
            axil_rvalid <= 1'b1;
            axil_rresp <= read_resp == RESP_DECERR ? RESP_OKAY : read_resp;
            axil_rdata <= read_resp == RESP_OKAY ? read_value : '0;
          end
        end
        PORT_TREE: begin
          if (tree_finish && tree_owner_read) begin
            read_state <= PORT_RESP;
            axil_rvalid <= 1'b1;
            axil_rresp <= tree_failed ? RESP_SLVERR : RESP_OKAY;
            axil_rdata <= tree_failed ? '0 : tree_data;
          end
        end
        PORT_RESP: begin
          if (axil_rready) begin
            read_state <= PORT_IDLE;
            axil_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Tree store accesses go one at a time. A read waiting on the same edge as
  // a write goes first, so that it returns the old value.

  assign tree_serve_read = read_state == PORT_TREE;
  assign tree_serve_write = write_state == PORT_TREE && !tree_serve_read;
  assign tree_owner_read = tree_busy ? tree_for_read : tree_serve_read;

  always_comb begin
    tree_finish = 1'b0;
    tree_failed = 1'b0;
    if (!tree_busy && (tree_serve_read || tree_serve_write) && !tree_allowed) begin
      tree_finish = 1'b1;
      tree_failed = 1'b1;
    end else if (tree_busy && !tree_level) begin
      tree_finish = tree_done || !core_running || bist_hold;
      tree_failed = !tree_done;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      tree_busy <= 1'b0;
      tree_for_read <= 1'b0;
      tree_level <= 1'b0;
      tree_we <= 1'b0;
      tree_index <= '0;
      tree_word <= '0;
      tree_wdata <= '0;
      tree_wstrb <= '0;
    end else if (!tree_busy) begin
      tree_for_read <= tree_serve_read;
      if ((tree_serve_read || tree_serve_write) && tree_allowed) begin
        tree_busy <= 1'b1;
        tree_level <= 1'b1;
        tree_we <= tree_serve_write;
        if (tree_serve_read) begin
          tree_index <= read_addr[9:4];
          tree_word <= read_addr[3:0];
        end else begin
          tree_index <= write_addr[9:4];
          tree_word <= write_addr[3:0];
          tree_wdata <= write_data;
          tree_wstrb <= write_strb;
        end
      end
    end else begin
      tree_level <= 1'b0;
      if (tree_finish)
        tree_busy <= 1'b0;
    end
  end

  // core domain

  logic       tree_level_seen;
  logic       tree_start;
  logic       ctrl_level_seen;
  logic       ctrl_pulse;
  logic [COUNTERS-1:0] increment;

  // A request level spans two core cycles. Each is acted on in its first one.
  assign tree_start = tree_level && !tree_level_seen;
  assign ctrl_pulse = ctrl_level && !ctrl_level_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tree_level_seen <= 1'b0;
      ctrl_level_seen <= 1'b0;
      tree_req <= 1'b0;
      tree_done <= 1'b0;
      tree_data <= '0;
    end else begin
      tree_level_seen <= tree_level;
      ctrl_level_seen <= ctrl_level;
      tree_req <= tree_start;
      if (tree_start)
        tree_done <= 1'b0;
      else if (tree_ack)
        tree_done <= 1'b1;
      if (tree_ack)
        tree_data <= tree_rdata;
    end
  end

  // TREES_VALID
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg_trees_valid <= 1'b0;
    else if (bist_hold)
      cfg_trees_valid <= 1'b0;
    else if (ctrl_pulse)
      cfg_trees_valid <= ctrl_trees_valid;
  end

  // counters
  assign increment = {cnt_frames_done, cnt_short_frames, cnt_frames_discarded, cnt_pairs_dropped,
                      cnt_blobs_dropped, cnt_events_dropped, cnt_runs_dropped};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < COUNTERS; i++)
        counter[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (ctrl_pulse && ctrl_clear)
          counter[i] <= '0;
        else if (increment[i] && !(&counter[i]))
          counter[i] <= counter[i] + 16'd1;
      end
    end
  end

endmodule
