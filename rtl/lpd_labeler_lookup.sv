// Previous-line runs ahead of the labeler and their merge-table lookups
//
// We read the previous line's runs from its run list in order and keep up to
// eight of them here. For each we walk the merge table from the run's slot to
// the set it now belongs to: either an unjoined root of the previous line or
// a root of the current line. Every merge-table write is compared with the
// entries' addresses, so a lookup in flight or already finished always shows
// the table as it stands after that write.
//
// A walk passes only words that no later write of the line changes: links,
// and previous sets already mapped. So when a walk of two steps or more ends,
// the first word it reached after the run's slot and the root it ended at
// go into a table of shortcuts. A run that arrives at such a word, from the
// run list or by a read, goes on from that root.

module lpd_labeler_lookup (
  input  logic        clk,
  input  logic        rst_n,

  // line control
  input  logic        clear,
  input  logic        line_start,
  input  logic [8:0]  line_runs,
  input  logic        current_half,

  // run list of the previous line
  output logic        rl_rd_en,
  output logic [7:0]  rl_rd_addr,
  input  logic [29:0] rl_rd_data,

  // merge table
  output logic        mt_rd_en,
  output logic [8:0]  mt_rd_addr,
  input  logic [9:0]  mt_rd_data,
  input  logic        mt_wr_en,
  input  logic [8:0]  mt_wr_addr,
  input  logic [9:0]  mt_wr_data,

  // set created by the open current run, not yet in the merge table
  input  logic        open_created,
  input  logic [7:0]  open_slot,

  // head run
  input  logic        pop,
  output logic        remaining,
  output logic        head_loaded,
  output logic        head_done,
  output logic [10:0] head_start,
  output logic [10:0] head_end,
  output logic [7:0]  head_index,
  output logic        head_joined,
  output logic [7:0]  head_root,
  output logic [7:0]  head_last,
  output logic        busy
);

  localparam int ENTRIES = 8;
  localparam int PTR = $clog2(ENTRIES);
  localparam logic [PTR:0] FULL = ENTRIES;
  localparam int SHORTCUTS = 4;
  localparam int SC_PTR = $clog2(SHORTCUTS);

  localparam logic [1:0] KIND_ROOT   = 2'd0;
  localparam logic [1:0] KIND_LINK   = 2'd1;
  localparam logic [1:0] KIND_MAPPED = 2'd2;

  localparam logic [1:0] STATE_LOAD = 2'd0;
  localparam logic [1:0] STATE_NEED = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  logic        entry_valid     [ENTRIES];
  logic [1:0]  entry_state     [ENTRIES];
  logic [10:0] entry_start     [ENTRIES];
  logic [10:0] entry_end       [ENTRIES];
  logic [7:0]  entry_index     [ENTRIES];
  logic [8:0]  entry_addr      [ENTRIES];
  logic [9:0]  entry_word      [ENTRIES];
  logic        entry_override  [ENTRIES];
  logic [9:0]  entry_override_word [ENTRIES];
  logic [8:0]  entry_via       [ENTRIES];
  logic [1:0]  entry_hops      [ENTRIES];

  // shortcuts: a word that a walk passed and the root that the walk reached
  logic        sc_valid  [SHORTCUTS];
  logic [8:0]  sc_word   [SHORTCUTS];
  logic [8:0]  sc_root   [SHORTCUTS];
  logic [SC_PTR-1:0] sc_next;

  logic [PTR-1:0] head;
  logic [PTR-1:0] tail;
  logic [PTR:0]   used;
  logic [8:0]  line_total;
  logic [8:0]  fetched;
  logic [8:0]  resolved;

  // read tags, one per cycle of read latency
  logic [2:0]  rl_tag_valid;
  logic [PTR-1:0] rl_tag_entry [3];
  logic [2:0]  mt_tag_valid;
  logic [PTR-1:0] mt_tag_entry [3];

  // run list reads
  logic fetch;
  assign fetch = !clear && !line_start && fetched != line_total && (used != FULL || pop);
  assign rl_rd_en = fetch;
  assign rl_rd_addr = fetched[7:0];

  // merge-table read of the oldest entry that needs one
  logic       issue;
  logic [PTR-1:0] issue_entry;
  logic       issue_short;

  always_comb begin
    issue = 1'b0;
    issue_entry = head;
    for (int age = ENTRIES - 1; age >= 0; age--) begin
      logic [PTR-1:0] candidate;
      candidate = head + PTR'(age);
      if (entry_valid[candidate] && entry_state[candidate] == STATE_NEED) begin
        issue = 1'b1;
        issue_entry = candidate;
      end
    end
  end

  // The open run's new set reaches the merge table only when the run ends,
  // so a lookup that arrives at it takes it as a root without a read.
  assign issue_short = issue && open_created
                       && entry_addr[issue_entry] == {current_half, open_slot};
  assign mt_rd_en = issue && !issue_short && !clear;
  assign mt_rd_addr = entry_addr[issue_entry];

  // Shortcuts are looked up for the word that a run arrives at from the run
  // list and for the word that a read has just stepped to. The second uses
  // the read word alone, off the paths of this cycle's merge-table write:
  // a word that a read found a link or a mapping no write changes.
  logic [8:0] load_addr;
  logic       load_hit;
  logic [8:0] load_root;
  logic [9:0] return_word;
  logic [8:0] return_addr;
  logic       return_step;
  logic       return_hit;
  logic [8:0] return_root;

  assign load_addr = {!current_half, rl_rd_data[29:22]};
  assign return_word = entry_override[mt_tag_entry[2]] ? entry_override_word[mt_tag_entry[2]] : mt_rd_data;
  assign return_step = return_word[9:8] == KIND_LINK || return_word[9:8] == KIND_MAPPED;
  assign return_addr = return_word[9:8] == KIND_MAPPED ? {current_half, return_word[7:0]}
                                                      : {entry_addr[mt_tag_entry[2]][8], return_word[7:0]};

  always_comb begin
    load_hit = 1'b0;
    load_root = sc_root[0];
    return_hit = 1'b0;
    return_root = sc_root[0];
    for (int k = SHORTCUTS - 1; k >= 0; k--) begin
      if (sc_valid[k] && sc_word[k] == load_addr) begin
        load_hit = 1'b1;
        load_root = sc_root[k];
      end
      if (sc_valid[k] && sc_word[k] == return_addr) begin
        return_hit = return_step;
        return_root = sc_root[k];
      end
    end
  end

  // A walk of two steps or more that ends on a read gives a shortcut, in
  // place of its word's older one or else in the next place in turn.
  logic           entry_record [ENTRIES];
  logic           record;
  logic [8:0]     record_word;
  logic [8:0]     record_root;
  logic           record_found;
  logic [SC_PTR-1:0] record_place;

  always_comb begin
    record = 1'b0;
    for (int e = 0; e < ENTRIES; e++)
      record |= entry_record[e];
  end

  assign record_word = entry_via[mt_tag_entry[2]];
  assign record_root = entry_addr[mt_tag_entry[2]];

  always_comb begin
    record_found = 1'b0;
    record_place = sc_next;
    for (int k = SHORTCUTS - 1; k >= 0; k--) begin
      if (sc_valid[k] && sc_word[k] == record_word) begin
        record_found = 1'b1;
        record_place = SC_PTR'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_next <= '0;
      for (int k = 0; k < SHORTCUTS; k++) begin
        sc_valid[k] <= 1'b0;
        sc_word[k] <= '0;
        sc_root[k] <= '0;
      end
    end else if (clear || line_start) begin
      sc_next <= '0;
      for (int k = 0; k < SHORTCUTS; k++)
        sc_valid[k] <= 1'b0;
    end else if (record) begin
      sc_valid[record_place] <= 1'b1;
      sc_word[record_place] <= record_word;
      sc_root[record_place] <= record_root;
      if (!record_found)
        sc_next <= sc_next + 1'b1;
    end
  end

  // head
  assign remaining = resolved != line_total;
  assign head_loaded = entry_valid[head] && entry_state[head] != STATE_LOAD;
  assign head_done = entry_valid[head] && entry_state[head] == STATE_DONE;
  assign head_start = entry_start[head];
  assign head_end = entry_end[head];
  assign head_index = entry_index[head];
  assign head_joined = entry_addr[head][8] == current_half;
  assign head_root = entry_addr[head][7:0];
  assign head_last = entry_word[head][7:0];

  assign busy = rl_tag_valid != '0 || mt_tag_valid != '0;

  // read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rl_tag_valid <= '0;
      mt_tag_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        rl_tag_entry[i] <= '0;
        mt_tag_entry[i] <= '0;
      end
    end else begin
      rl_tag_valid <= {rl_tag_valid[1:0], rl_rd_en} & {3{!clear}};
      mt_tag_valid <= {mt_tag_valid[1:0], mt_rd_en} & {3{!clear}};
      rl_tag_entry[0] <= tail;
      rl_tag_entry[1] <= rl_tag_entry[0];
      rl_tag_entry[2] <= rl_tag_entry[1];
      mt_tag_entry[0] <= issue_entry;
      mt_tag_entry[1] <= mt_tag_entry[0];
      mt_tag_entry[2] <= mt_tag_entry[1];
    end
  end

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      line_total <= '0;
      fetched <= '0;
      resolved <= '0;
    end else if (clear) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      line_total <= '0;
      fetched <= '0;
      resolved <= '0;
    end else if (line_start) begin
      line_total <= line_runs;
      fetched <= '0;
      resolved <= '0;
    end else begin
      if (fetch) begin
        tail <= tail + 1'b1;
        fetched <= fetched + 9'd1;
      end
      if (pop) begin
        head <= head + 1'b1;
        resolved <= resolved + 9'd1;
      end
      if (fetch && !pop)
        used <= used + 1'b1;
      else if (pop && !fetch)
        used <= used - 1'b1;
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       write_hit;
    logic       returning;
    logic       settle;
    logic [9:0] word_in;
    logic [8:0] addr_in;
    logic [1:0] kind_in;
    logic       step;

    assign write_hit = mt_wr_en && entry_valid[e] && entry_state[e] != STATE_LOAD
                       && mt_wr_addr == entry_addr[e];
    assign returning = mt_tag_valid[2] && mt_tag_entry[2] == PTR'(e);

    // word that the entry holds after this cycle, if it settles now
    always_comb begin
      settle = 1'b0;
      word_in = entry_word[e];
      if (issue_short && issue_entry == PTR'(e)) begin
        settle = 1'b1;
        word_in = write_hit ? mt_wr_data : {KIND_ROOT, open_slot};
      end else if (returning) begin
        settle = 1'b1;
        if (write_hit)
          word_in = mt_wr_data;
        else if (entry_override[e])
          word_in = entry_override_word[e];
        else
          word_in = mt_rd_data;
      end else if (entry_state[e] == STATE_DONE && write_hit) begin
        settle = 1'b1;
        word_in = mt_wr_data;
      end
      kind_in = word_in[9:8];
      addr_in = entry_addr[e];
      if (kind_in == KIND_LINK)
        addr_in = {entry_addr[e][8], word_in[7:0]};
      else if (kind_in == KIND_MAPPED)
        addr_in = {current_half, word_in[7:0]};
      step = settle && (kind_in == KIND_LINK || kind_in == KIND_MAPPED);
    end

    assign entry_record[e] = returning && kind_in == KIND_ROOT && entry_hops[e] == 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_state[e] <= STATE_LOAD;
        entry_start[e] <= '0;
        entry_end[e] <= '0;
        entry_index[e] <= '0;
        entry_addr[e] <= '0;
        entry_word[e] <= '0;
        entry_override[e] <= 1'b0;
        entry_override_word[e] <= '0;
        entry_via[e] <= '0;
        entry_hops[e] <= '0;
      end else if (clear) begin
        entry_valid[e] <= 1'b0;
        entry_state[e] <= STATE_LOAD;
        entry_override[e] <= 1'b0;
      end else begin
        if (fetch && tail == PTR'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_state[e] <= STATE_LOAD;
          entry_index[e] <= fetched[7:0];
        end else if (pop && head == PTR'(e)) begin
          entry_valid[e] <= 1'b0;
          entry_state[e] <= STATE_LOAD;
        end else begin
          // run arrives from the run list
          if (rl_tag_valid[2] && rl_tag_entry[2] == PTR'(e)) begin
            entry_start[e] <= rl_rd_data[10:0];
            entry_end[e] <= rl_rd_data[21:11];
            entry_addr[e] <= load_hit ? load_root : load_addr;
            entry_via[e] <= load_root;
            entry_hops[e] <= {1'b0, load_hit};
            entry_state[e] <= STATE_NEED;
          end

          // A read issued in cycle t is performed at edge t+2 and returns in
          // cycle t+3. Writes issued in cycles t to t+3 land at edges t+2 to
          // t+5, so the forwarding depth (write edge minus read edge) is 3.
          // They are kept here, and the last one is taken on return.
          if (mt_rd_en && issue_entry == PTR'(e)) begin
            entry_state[e] <= STATE_WAIT;
            entry_override[e] <= write_hit;
            entry_override_word[e] <= mt_wr_data;
          end else if (entry_state[e] == STATE_WAIT && !returning && write_hit) begin
            entry_override[e] <= 1'b1;
            entry_override_word[e] <= mt_wr_data;
          end

          if (settle) begin
            entry_word[e] <= word_in;
            entry_addr[e] <= addr_in;
            entry_override[e] <= 1'b0;
            entry_state[e] <= step ? STATE_NEED : STATE_DONE;
          end

          // a step, and a jump from the word it reached
          if (returning && return_hit)
            entry_addr[e] <= return_root;
          if (step) begin
            if (entry_hops[e] == 2'd0)
              entry_via[e] <= addr_in;
            if (entry_hops[e] == 2'd0 && !(returning && return_hit))
              entry_hops[e] <= 2'd1;
            else
              entry_hops[e] <= 2'd2;
          end
        end
      end
    end
  end

endmodule
