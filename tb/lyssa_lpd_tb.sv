// Self-checking top-level testbench, run for one or more cases of tests/cases
module lyssa_lpd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Design ports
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

  // Limits and settings
  // Resets and mbist_en reach the logic through two-flop synchronizers, so a port is judged from the third edge
  // after its reset is asserted. The BIST entry and exit steps add idle cycles of their own, hence eight edges.
  localparam int RESET_EDGES_SEEN = 3;
  localparam int AXI_FIRST_ACCESS_EDGES = 3;
  localparam int MBIST_ENTRY_EDGES = 8;
  localparam int MBIST_EXIT_EDGES = 8;
  localparam int MBIST_RESULT_CYCLES = 8;
  localparam int END_SETTLE_CYCLES = 1000;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] SCORE_CYCLES_ADDRESS = 16'h0068;
  localparam logic [15:0] MBIST_STATUS_ADDRESS = 16'h006C;

  // The longest wait of a case is a 4,096-pair frame at 4 lanes, about 82,000 core cycles with matching.
  real     core_period_ns = 8.333;
  longint  watchdog_cycles = 200000;
  real     time_limit_ns = 20.0e6;
  string   case_name = "";

  // Shared state
  longint  core_cycles = 0;
  longint  command_start_cycle = 0;
  bit      command_watched = 1'b0;
  int      command_line = 0;
  string   command_text = "";
  bit      failed = 1'b0;
  bit      settled = 1'b0;
  bit      axi_fresh = 1'b0;
  bit      pixels_driven = 1'b0;
  logic [31:0] junk = 32'h1234_5678;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      if (command_line > 0)
        $display("BENCH FAIL: %s (%s.cmd line %0d '%s', %0.3f ns)", reason, case_name, command_line, command_text, $realtime);
      else
        $display("BENCH FAIL: %s (%0.3f ns)", reason, $realtime);
      $finish;
    end
  endfunction

  // Clocks
  // axi_clk toggles in the same process and time step as the rising core_clk edge, so both domains see one edge.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // The pixel clock starts at an odd offset, and 12.5 ns drifts against 1.5 core periods. +pix_period_ps=P runs it
  // at another period, for pixel rates that are not locked to two thirds of the core clock, and +pix_jitter_ps=J
  // lengthens each half period by a random 0 to J/2 ps, never shortening it.
  initial begin
    int pix_period_ps;
    int pix_jitter_ps;
    real pix_half_ns;
    pix_half_ns = 6.25;
    pix_jitter_ps = 0;
    if ($value$plusargs("pix_period_ps=%d", pix_period_ps)) begin
      if (pix_period_ps < 12500)
        fail($sformatf("pix_period_ps=%0d is shorter than the 12500 ps of an 80 MHz pixel clock", pix_period_ps));
      pix_half_ns = pix_period_ps / 2000.0;
    end
    void'($value$plusargs("pix_jitter_ps=%d", pix_jitter_ps));
    #3.1;
    forever begin
      pix_clk = 1'b1;
      #(pix_half_ns + (pix_jitter_ps > 0 ? $urandom_range(pix_jitter_ps / 2) / 1000.0 : 0.0));
      pix_clk = 1'b0;
      #(pix_half_ns + (pix_jitter_ps > 0 ? $urandom_range(pix_jitter_ps / 2) / 1000.0 : 0.0));
    end
  end

  // Edge alignment
  // Inputs change DRIVE_SKEW_NS after the edge of their clock, and outputs are sampled at the edge. Verilator can
  // let a design flop see a bench assignment made in the same time step as the edge, so nothing is driven there.
  // Every axi_clk edge is a core_clk edge, so an AXI4-Lite access may also start just after a core edge, which
  // puts it in the first cycle after a core reset ends.
  typedef enum {CLOCK_NONE, CLOCK_PIX, CLOCK_CORE, CLOCK_AXI} clock_t;
  clock_t  aligned_clock = CLOCK_NONE;
  realtime aligned_time = -1.0;

  task automatic mark_aligned(clock_t clock);
    #(DRIVE_SKEW_NS);
    aligned_clock = clock;
    aligned_time = $realtime;
  endtask

  function automatic bit is_aligned(clock_t clock);
    if (aligned_time != $realtime)
      return 1'b0;
    if (clock == CLOCK_PIX)
      return aligned_clock == CLOCK_PIX;
    return aligned_clock inside {CLOCK_CORE, CLOCK_AXI};
  endfunction

  task automatic step_core();
    @(posedge core_clk);
    mark_aligned(CLOCK_CORE);
  endtask

  task automatic step_axi();
    @(posedge axi_clk);
    mark_aligned(CLOCK_AXI);
  endtask

  task automatic step_pix();
    @(posedge pix_clk);
    mark_aligned(CLOCK_PIX);
  endtask

  task automatic align_core();
    if (!is_aligned(CLOCK_CORE))
      step_core();
  endtask

  task automatic align_axi();
    if (!is_aligned(CLOCK_AXI))
      step_axi();
  endtask

  task automatic align_pix();
    if (!is_aligned(CLOCK_PIX))
      step_pix();
  endtask

  // Case files
  typedef enum logic [3:0] {
    OP_W, OP_R, OP_WR, OP_P, OP_G, OP_WAITREC, OP_WAITCORE, OP_WAITIDLE, OP_READY,
    OP_RESET, OP_FLUSHEXP, OP_MBIST, OP_TEST, OP_FIG, OP_END
  } op_t;

  typedef struct {
    op_t         op;
    logic [63:0] arg [7];
    int          line;
    string       text;
  } command_t;

  typedef struct {
    bit          mark;
    logic [63:0] data;
    logic        last;
    int          line;
  } expected_t;

  command_t  commands [$];
  expected_t expected [$];
  string     words [$];

  function automatic void split_words(string text);
    int start = -1;
    words.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte character = (i < text.len()) ? text.getc(i) : 8'h20;
      bit blank = character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d;
      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        words.push_back(text.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  function automatic bit parse_hex(string word, int bits, output logic [63:0] value);
    value = '0;
    if (word.len() == 0 || word.len() > 16)
      return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      byte character = word.getc(i);
      logic [3:0] digit;
      if (character >= "0" && character <= "9")
        digit = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - "A" + 10);
      else
        return 1'b0;
      if (value[63:60] != 0)
        return 1'b0;
      value = {value[59:0], digit};
    end
    return bits >= 64 || (value >> bits) == 0;
  endfunction

  function automatic string strip_line(string text);
    int last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == 8'h0a || text.getc(last) == 8'h0d))
      last--;
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  function automatic bit parse_command(string text, int line, output command_t command);
    int widths [$];
    int count;
    command.line = line;
    command.text = text;
    foreach (command.arg[i])
      command.arg[i] = '0;
    case (words[0])
      "W":        begin command.op = OP_W;        widths = '{16, 32, 4, 2}; end
      "R":        begin command.op = OP_R;        widths = '{16, 32, 32, 2}; end
      "WR":       begin command.op = OP_WR;       widths = '{16, 32, 4, 2, 32, 32, 2}; end
      "P":        begin command.op = OP_P;        widths = '{32, 1, 1}; end
      "G":        begin command.op = OP_G;        widths = '{32}; end
      "WAITREC":  begin command.op = OP_WAITREC;  widths = '{32}; end
      "WAITCORE": begin command.op = OP_WAITCORE; widths = '{32}; end
      "WAITIDLE": begin command.op = OP_WAITIDLE; widths.delete(); end
      "READY":    begin command.op = OP_READY;    widths = '{2, 32}; end
      "RESET":    begin command.op = OP_RESET;    widths = '{2, 32}; end
      "FLUSHEXP": begin command.op = OP_FLUSHEXP; widths.delete(); end
      "MBIST":    begin command.op = OP_MBIST;    widths = '{1, 15}; end
      "T":        begin command.op = OP_TEST;     widths = '{1}; end
      "END":      begin command.op = OP_END;      widths.delete(); end
      "FIG": begin
        command.op = OP_FIG;
        if (words.size() != 2)
          return 1'b0;
        case (words[1])
          "lanes":        command.arg[0] = 0;
          "score_cycles": command.arg[0] = 1;
          "tail_cycles":  command.arg[0] = 2;
          "score_window": command.arg[0] = 3;
          default:        return 1'b0;
        endcase
        return 1'b1;
      end
      default: return 1'b0;
    endcase
    count = widths.size();
    if (words.size() != count + 1)
      return 1'b0;
    for (int i = 0; i < count; i++)
      if (!parse_hex(words[i + 1], widths[i], command.arg[i]))
        return 1'b0;
    if (command.op == OP_READY && command.arg[0] > 2)
      return 1'b0;
    if (command.op == OP_RESET && (command.arg[0] > 2 || command.arg[1] == 0))
      return 1'b0;
    return 1'b1;
  endfunction

  // +case=NAME runs one case, and +case=FIRST,SECOND runs several in turn with every domain reset in between.
  string case_names [$];

  function automatic void split_cases(string text);
    int start = 0;
    case_names.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == 8'h2c) begin
        if (i > start)
          case_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic read_case(string name);
    string path;
    string text;
    int file;
    int line;
    bit ended = 1'b0;

    case_name = name;
    commands.delete();
    expected.delete();
    path = {"tests/cases/", case_name, ".cmd"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    line = 0;
    while ($fgets(text, file) > 0) begin
      command_t command;
      line++;
      text = strip_line(text);
      split_words(text);
      if (words.size() == 0 || words[0].getc(0) == 8'h23)
        continue;
      if (!parse_command(text, line, command)) begin
        fail($sformatf("%s line %0d cannot be parsed: '%s'", path, line, text));
        $fclose(file);
        return;
      end
      if (command.op == OP_END)
        ended = 1'b1;
      commands.push_back(command);
    end
    $fclose(file);
    if (!ended) begin
      fail({path, " has no END"});
      return;
    end

    path = {"tests/cases/", case_name, ".exp"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    line = 0;
    while ($fgets(text, file) > 0) begin
      expected_t entry;
      bit good;
      logic [63:0] last;
      line++;
      text = strip_line(text);
      split_words(text);
      if (words.size() == 0 || words[0].getc(0) == 8'h23)
        continue;
      entry.line = line;
      entry.mark = words[0] == "MARK";
      entry.data = '0;
      entry.last = 1'b0;
      if (entry.mark)
        good = words.size() == 1;
      else
        good = words[0] == "REC" && words.size() == 3 && parse_hex(words[1], 64, entry.data) && parse_hex(words[2], 1, last);
      if (!good) begin
        fail($sformatf("%s line %0d cannot be parsed: '%s'", path, line, text));
        $fclose(file);
        return;
      end
      entry.last = last[0];
      expected.push_back(entry);
    end
    $fclose(file);
    $display("case %s: %0d commands, %0d expected entries", case_name, commands.size(), expected.size());
  endtask

  // Result records
  int      expected_index = 0;
  int      flush_until = -1;
  longint  records_received = 0;
  longint  last_record_cycle = -1;
  longint  last_pixel_cycle = -1;
  realtime last_record_ns = 0.0;
  realtime last_pixel_ns = 0.0;
  realtime previous_record_ns = 0.0;
  realtime before_last_record_ns = -1.0;
  longint  score_cycles_read = -1;
  realtime core_edge_ns = 0.0;
  realtime core_period_seen_ns = 0.0;
  bit      packet_open = 1'b0;
  logic [15:0] packet_frame = '0;

  function automatic string record_fields(logic [63:0] data, logic last);
    return $sformatf("%016h last %0d (frame %0d, i %0d, k %0d, track_i %0d, track_k %0d, score %0d)",
                     data, last, data[63:48], data[47:41], data[40:34], data[33:27], data[26:20], $signed(data[19:0]));
  endfunction

  function automatic int required_left();
    int count = 0;
    for (int i = (flush_until >= 0) ? flush_until + 1 : expected_index; i < expected.size(); i++)
      if (!expected[i].mark)
        count++;
    return count;
  endfunction

  function automatic void take_record(logic [63:0] data, logic last);
    records_received++;
    if (last) begin
      last_record_cycle = core_cycles;
      last_record_ns = $realtime;
      before_last_record_ns = packet_open ? previous_record_ns : -1.0;
    end
    previous_record_ns = $realtime;

    // Packet rules, also for records that a flush leaves unchecked
    if (data[47:41] >= data[40:34])
      fail($sformatf("record %0d has i >= k: %s", records_received, record_fields(data, last)));
    if (packet_open && data[63:48] != packet_frame)
      fail($sformatf("record %0d of frame %0d arrived inside the packet of frame %0d", records_received, data[63:48], packet_frame));
    packet_open = !last;
    packet_frame = data[63:48];

    // Records between a FLUSHEXP and the next MARK may be lost, but those that arrive keep their order.
    if (flush_until >= 0) begin
      for (int i = expected_index; i < flush_until; i++)
        if (expected[i].data == data && expected[i].last == last) begin
          expected_index = i + 1;
          return;
        end
      expected_index = flush_until + 1;
      flush_until = -1;
    end

    while (expected_index < expected.size() && expected[expected_index].mark)
      expected_index++;
    if (expected_index >= expected.size()) begin
      fail($sformatf("extra record %0d: %s", records_received, record_fields(data, last)));
      return;
    end
    if (expected[expected_index].data != data || expected[expected_index].last != last) begin
      fail($sformatf("record %0d is %s, expected %s (%s.exp line %0d)", records_received, record_fields(data, last),
                     record_fields(expected[expected_index].data, expected[expected_index].last),
                     case_name, expected[expected_index].line));
      return;
    end
    expected_index++;
  endfunction

  // Result receiver and stream checks
  logic [1:0]  ready_mode = 2'd0;
  logic [31:0] ready_state = 32'h2545_f491;
  int          core_reset_edges = 0;
  int          mbist_high_edges = 0;
  int          mbist_low_edges = 0;
  bit          stall_pending = 1'b0;
  logic [63:0] stalled_data = '0;
  logic        stalled_last = 1'b0;
  bit          mbist_result_seen = 1'b0;
  logic        mbist_result_fail = 1'b0;

  always @(posedge core_clk) begin
    core_cycles++;
    core_period_seen_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    mbist_high_edges = mbist_en ? mbist_high_edges + 1 : 0;
    mbist_low_edges = mbist_en ? 0 : mbist_low_edges + 1;
    if (core_reset_edges > 0 || mbist_en)
      packet_open = 1'b0;

    if (command_watched && core_cycles - command_start_cycle > watchdog_cycles)
      fail($sformatf("watchdog: the command has not finished after %0d core cycles", watchdog_cycles));
    if ($realtime > time_limit_ns)
      fail($sformatf("watchdog: simulation time passed %0.0f ns", time_limit_ns));

    // Reset and BIST hold
    if (core_reset_edges >= RESET_EDGES_SEEN && res_tvalid)
      fail("res_tvalid is high while core_rst_n is asserted");
    if (mbist_high_edges >= MBIST_ENTRY_EDGES && res_tvalid)
      fail("res_tvalid is high while the core is held for BIST");

    // Records hold while res_tready is low
    if (settled && core_reset_edges == 0 && mbist_high_edges == 0 && stall_pending) begin
      if (!res_tvalid)
        fail($sformatf("res_tvalid fell while res_tready was low, record %s", record_fields(stalled_data, stalled_last)));
      else if (res_tdata != stalled_data || res_tlast != stalled_last)
        fail($sformatf("record changed while res_tready was low, from %s to %s", record_fields(stalled_data, stalled_last),
                       record_fields(res_tdata, res_tlast)));
    end
    stall_pending = settled && res_tvalid && !res_tready;
    stalled_data = res_tdata;
    stalled_last = res_tlast;

    if (settled && res_tvalid && res_tready)
      take_record(res_tdata, res_tlast);

    // Test pins
    if (settled && !test_mode && scan_out != 0)
      fail($sformatf("scan_out is %02h while test_mode is low", scan_out));
    if (settled && mbist_low_edges >= MBIST_EXIT_EDGES && (mbist_done || mbist_fail))
      fail("mbist_done or mbist_fail is high while mbist_en is low");
    if (!mbist_en)
      mbist_result_seen = 1'b0;
    else if (mbist_result_seen && (!mbist_done || mbist_fail != mbist_result_fail))
      fail("mbist_done and mbist_fail did not hold their result while mbist_en was high");
    else if (mbist_done) begin
      mbist_result_seen = 1'b1;
      mbist_result_fail = mbist_fail;
    end
  end

  // res_tready pattern
  always @(posedge core_clk)
    if (settled) begin
      #(DRIVE_SKEW_NS);
      case (ready_mode)
        2'd0: res_tready = 1'b1;
        2'd1: begin
          ready_state = next_random(ready_state);
          res_tready = (ready_state % 10) < 7;
        end
        default: res_tready = 1'b0;
      endcase
    end

  // Last pixel of a line, for the tail figure
  always @(posedge pix_clk)
    if (pix_rst_n && pix_tvalid && pix_tlast) begin
      last_pixel_cycle = core_cycles;
      last_pixel_ns = $realtime;
    end

  // AXI4-Lite port checks
  int axi_reset_edges = 0;
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge axi_clk) begin
    axi_reset_edges = axi_rst_n ? 0 : axi_reset_edges + 1;
    if (axi_reset_edges >= RESET_EDGES_SEEN && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail($sformatf("AXI4-Lite ready or valid output high while axi_rst_n is asserted (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    if (axi_reset_edges > 0) begin
      writes_open = 0;
      reads_open = 0;
    end else if (settled) begin
      if (axil_bvalid && writes_open == 0)
        fail("axil_bvalid without an open write");
      if (axil_rvalid && reads_open == 0)
        fail("axil_rvalid without an open read");
      if (axil_awvalid && axil_wvalid && axil_awready != axil_wready)
        fail("axil_awready and axil_wready are not raised together");
      if (axil_awvalid && axil_awready)
        writes_open++;
      if (axil_bvalid && axil_bready)
        writes_open--;
      if (axil_arvalid && axil_arready)
        reads_open++;
      if (axil_rvalid && axil_rready)
        reads_open--;
    end
  end

  // AXI4-Lite master
  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobes, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit fresh = axi_fresh;
    bit address_ready;
    bit data_ready;
    int edges = 0;

    align_axi();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobes;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_ready = axil_awready;
      data_ready = axil_wready;
      edges++;
      mark_aligned(CLOCK_AXI);
      if (!address_done && address_ready) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
        axil_awaddr = junk[15:0];
      end
      if (!data_done && data_ready) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
        axil_wdata = junk;
      end
    end
    if (fresh && edges > AXI_FIRST_ACCESS_EDGES)
      fail($sformatf("the first write after axi_rst_n rose was taken at edge %0d", edges));

    forever begin
      @(posedge axi_clk);
      response = axil_bresp;
      if (axil_bvalid)
        break;
    end
    mark_aligned(CLOCK_AXI);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit fresh = axi_fresh;
    int edges = 0;

    align_axi();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      edges++;
      if (axil_arready)
        break;
    end
    mark_aligned(CLOCK_AXI);
    axil_arvalid = 1'b0;
    axil_araddr = junk[31:16];
    if (fresh && edges > AXI_FIRST_ACCESS_EDGES)
      fail($sformatf("the first read after axi_rst_n rose was taken at edge %0d", edges));

    forever begin
      @(posedge axi_clk);
      data = axil_rdata;
      response = axil_rresp;
      if (axil_rvalid)
        break;
    end
    mark_aligned(CLOCK_AXI);
    axil_rready = 1'b0;
  endtask

  // A write and a read of one address, with all three request channels taken on the same edge
  task automatic axi_write_read(logic [15:0] address, logic [31:0] data, logic [3:0] strobes,
                                output logic [1:0] write_response, output logic [31:0] read_data,
                                output logic [1:0] read_response);
    bit fresh = axi_fresh;
    bit write_done = 1'b0;
    bit read_done = 1'b0;
    bit address_ready;
    bit data_ready;
    bit read_ready;
    int edges = 0;

    align_axi();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobes;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      address_ready = axil_awready;
      data_ready = axil_wready;
      read_ready = axil_arready;
      edges++;
    end while (!(address_ready || data_ready || read_ready));
    mark_aligned(CLOCK_AXI);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_awaddr = junk[15:0];
    axil_wdata = junk;
    axil_araddr = junk[31:16];
    if (!(address_ready && data_ready && read_ready))
      fail($sformatf("the write and the read of %04h were not taken on one edge (awready %0d wready %0d arready %0d)",
                     address, address_ready, data_ready, read_ready));
    if (fresh && edges > AXI_FIRST_ACCESS_EDGES)
      fail($sformatf("the first access after axi_rst_n rose was taken at edge %0d", edges));

    while (!(write_done && read_done)) begin
      @(posedge axi_clk);
      if (!write_done && axil_bvalid) begin
        write_done = 1'b1;
        write_response = axil_bresp;
      end
      if (!read_done && axil_rvalid) begin
        read_done = 1'b1;
        read_data = axil_rdata;
        read_response = axil_rresp;
      end
      mark_aligned(CLOCK_AXI);
      if (write_done)
        axil_bready = 1'b0;
      if (read_done)
        axil_rready = 1'b0;
    end
  endtask

  // Pixel driver
  // A pixel is driven after one pix_clk edge and taken at the next, where the bench stays aligned, so that
  // consecutive P commands give one pixel a cycle and the first other command ends the burst.
  task automatic stop_pixels();
    if (pixels_driven) begin
      pix_tvalid = 1'b0;
      pix_tuser = 1'b0;
      pix_tlast = 1'b0;
      pix_tdata = junk;
      pixels_driven = 1'b0;
    end
  endtask

  // Command interpreter
  task automatic run_command(command_t command);
    logic [31:0] data;
    logic [1:0] response;

    case (command.op)
      OP_W: begin
        axi_write(command.arg[0][15:0], command.arg[1][31:0], command.arg[2][3:0], response);
        if (response != command.arg[3][1:0])
          fail($sformatf("write to %04h answered bresp %0d, expected %0d", command.arg[0][15:0], response, command.arg[3][1:0]));
      end

      OP_R: begin
        axi_read(command.arg[0][15:0], data, response);
        if (response != command.arg[3][1:0])
          fail($sformatf("read of %04h answered rresp %0d, expected %0d", command.arg[0][15:0], response, command.arg[3][1:0]));
        else if ((data & command.arg[2][31:0]) != (command.arg[1][31:0] & command.arg[2][31:0]))
          fail($sformatf("read of %04h returned %08h, expected %08h under mask %08h", command.arg[0][15:0], data,
                         command.arg[1][31:0], command.arg[2][31:0]));
      end

      OP_WR: begin
        logic [1:0] read_response;
        axi_write_read(command.arg[0][15:0], command.arg[1][31:0], command.arg[2][3:0], response, data, read_response);
        if (response != command.arg[3][1:0])
          fail($sformatf("write to %04h answered bresp %0d, expected %0d", command.arg[0][15:0], response, command.arg[3][1:0]));
        else if (read_response != command.arg[6][1:0])
          fail($sformatf("read of %04h on the edge of its write answered rresp %0d, expected %0d", command.arg[0][15:0],
                         read_response, command.arg[6][1:0]));
        else if ((data & command.arg[5][31:0]) != (command.arg[4][31:0] & command.arg[5][31:0]))
          fail($sformatf("read of %04h on the edge of its write returned %08h, expected %08h under mask %08h",
                         command.arg[0][15:0], data, command.arg[4][31:0], command.arg[5][31:0]));
      end

      OP_P: begin
        align_pix();
        pix_tdata = command.arg[0][31:0];
        pix_tuser = command.arg[1][0];
        pix_tlast = command.arg[2][0];
        pix_tvalid = 1'b1;
        pixels_driven = 1'b1;
        step_pix();
      end

      OP_G:
        for (longint i = 0; i < command.arg[0]; i++) begin
          align_pix();
          pix_tdata = junk;
          junk = next_random(junk);
          step_pix();
        end

      OP_WAITREC:
        while (records_received < command.arg[0])
          step_core();

      OP_WAITCORE: begin
        align_core();
        repeat (command.arg[0])
          step_core();
      end

      OP_WAITIDLE:
        forever begin
          axi_read(STATUS_ADDRESS, data, response);
          if (response == 2'b00 && data[0] && !data[2])
            break;
          repeat (4)
            step_axi();
        end

      OP_READY: begin
        ready_mode = command.arg[0][1:0];
        ready_state = command.arg[1][31:0] ^ 32'h2545_f491;
        if (ready_state == 0)
          ready_state = 32'h2545_f491;
      end

      OP_RESET:
        case (command.arg[0])
          0: begin
            align_pix();
            pix_rst_n = 1'b0;
            repeat (command.arg[1])
              step_pix();
            pix_rst_n = 1'b1;
          end
          1: begin
            align_core();
            core_rst_n = 1'b0;
            repeat (command.arg[1])
              step_core();
            core_rst_n = 1'b1;
          end
          default: begin
            align_axi();
            axi_rst_n = 1'b0;
            repeat (command.arg[1])
              step_axi();
            axi_rst_n = 1'b1;
            axi_fresh = 1'b1;
          end
        endcase

      OP_FLUSHEXP:
        if (flush_until < 0) begin
          int mark = expected_index;
          while (mark < expected.size() && !expected[mark].mark)
            mark++;
          if (mark >= expected.size())
            fail($sformatf("FLUSHEXP finds no MARK after %s.exp entry %0d", case_name, expected_index));
          else
            flush_until = mark;
        end

      OP_MBIST: begin
        logic        result_fail;
        logic [31:0] status;

        // mbist_en is asynchronous, so it changes away from the core edges.
        @(posedge core_clk);
        #(core_period_ns * 0.3);
        mbist_en = 1'b1;
        forever begin
          @(posedge core_clk);
          result_fail = mbist_fail;
          if (mbist_done)
            break;
        end
        if (result_fail != command.arg[0][0])
          fail($sformatf("mbist_fail is %0d, expected %0d", result_fail, command.arg[0][0]));
        repeat (MBIST_RESULT_CYCLES)
          @(posedge core_clk);

        // MBIST_STATUS while the result holds
        status = {1'b0, command.arg[1][14:0], 14'd0, command.arg[0][0], 1'b1};
        axi_read(MBIST_STATUS_ADDRESS, data, response);
        if (response != 2'b00)
          fail($sformatf("MBIST_STATUS read during BIST answered rresp %0d", response));
        else if (data != status)
          fail($sformatf("MBIST_STATUS reads %08h during BIST, expected %08h", data, status));

        @(posedge core_clk);
        #(core_period_ns * 0.3);
        mbist_en = 1'b0;
        forever begin
          @(posedge core_clk);
          if (!mbist_done)
            break;
        end
        mark_aligned(CLOCK_CORE);
      end

      // test_mode with scan_en low, so that the reset pins bypass their synchronizers
      OP_TEST: begin
        align_core();
        test_mode = command.arg[0][0];
      end

      OP_FIG:
        case (command.arg[0])
          0: begin
            axi_read(STATUS_ADDRESS, data, response);
            if (response != 2'b00)
              fail($sformatf("STATUS read answered rresp %0d", response));
            else if (data[11:8] < 4 || data[11:8] > 8)
              fail($sformatf("STATUS.LANES is %0d, outside 4 to 8", data[11:8]));
            else
              $display("FIGURE lanes %0d", data[11:8]);
          end
          1: begin
            axi_read(SCORE_CYCLES_ADDRESS, data, response);
            if (response != 2'b00)
              fail($sformatf("SCORE_CYCLES read answered rresp %0d", response));
            else begin
              score_cycles_read = data[19:0];
              $display("FIGURE score_cycles %0d", data[19:0]);
            end
          end
          // Window of the sign-off power run, with every lane busy. It ends at the record before the frame's last,
          // which leaves as the last scored pair is accepted (the case checks that it is), 3 core cycles after the
          // last score through the accept test, queue and stream register. So the start is 3 cycles late as well.
          // The period is taken from the clock, since half of 8.333 ns is rounded to the picosecond.
          3:
            if (score_cycles_read <= 0 || before_last_record_ns < 0.0)
              fail("the busy window needs SCORE_CYCLES and a packet of at least two records");
            else begin
              $display("FIGURE score_start_ns %0d", $rtoi(before_last_record_ns - score_cycles_read * core_period_seen_ns));
              $display("FIGURE score_end_ns %0d", $rtoi(before_last_record_ns));
            end
          default:
            if (last_pixel_cycle < 0 || last_record_cycle <= last_pixel_cycle)
              fail("no last record has arrived since the last pixel of a line, so the tail cannot be measured");
            else begin
              $display("FIGURE tail_cycles %0d", last_record_cycle - last_pixel_cycle);
              $display("FIGURE tail_start_ns %0d", $rtoi(last_pixel_ns));
              $display("FIGURE tail_end_ns %0d", $rtoi(last_record_ns));
            end
        endcase

      OP_END: begin
        while (required_left() > 0)
          step_core();
        command_watched = 1'b0;
        repeat (END_SETTLE_CYCLES)
          step_core();
        if (!failed)
          $display("case %s: records received %0d, core cycles %0d", case_name, records_received, core_cycles);
      end

      default:
        fail("unknown command");
    endcase
  endtask

  // Reset of all three domains, held from time zero for the first case and asserted again before each further one
  task automatic reset_all();
    stop_pixels();
    fork
      begin
        if (core_rst_n) begin
          align_core();
          core_rst_n = 1'b0;
        end
        repeat (16)
          @(posedge core_clk);
        #(DRIVE_SKEW_NS);
        core_rst_n = 1'b1;
      end
      begin
        if (axi_rst_n) begin
          align_axi();
          axi_rst_n = 1'b0;
        end
        repeat (8)
          @(posedge axi_clk);
        #(DRIVE_SKEW_NS);
        axi_rst_n = 1'b1;
      end
      begin
        if (pix_rst_n) begin
          align_pix();
          pix_rst_n = 1'b0;
        end
        repeat (16)
          @(posedge pix_clk);
        #(DRIVE_SKEW_NS);
        pix_rst_n = 1'b1;
      end
    join

    // A frame that starts within 16 cycles of a reset release may be ignored, so the first command waits longer.
    repeat (20)
      @(posedge pix_clk);
  endtask

  initial begin
    string case_list;

    if (!$value$plusargs("case=%s", case_list) || case_list == "")
      fail("no case given; run with +case=NAME");
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    split_cases(case_list);
    if (case_names.size() == 0)
      fail($sformatf("no case in '%s'", case_list));

    foreach (case_names[number]) begin
      reset_all();
      read_case(case_names[number]);

      // Bench state of one case
      expected_index = 0;
      flush_until = -1;
      records_received = 0;
      packet_open = 1'b0;
      ready_mode = 2'd0;
      ready_state = 32'h2545_f491;
      axi_fresh = 1'b0;
      settled = 1'b1;

      foreach (commands[index]) begin
        if (failed)
          break;
        command_line = commands[index].line;
        command_text = commands[index].text;
        command_start_cycle = core_cycles;
        command_watched = !(commands[index].op inside {OP_P, OP_G, OP_WAITCORE, OP_READY, OP_RESET, OP_FLUSHEXP, OP_TEST});
        if (commands[index].op != OP_P)
          stop_pixels();
        if (!(commands[index].op inside {OP_W, OP_R, OP_WR}))
          axi_fresh = 1'b0;
        run_command(commands[index]);
        if (commands[index].op inside {OP_W, OP_R, OP_WR})
          axi_fresh = 1'b0;
      end
      command_line = 0;
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end
endmodule
