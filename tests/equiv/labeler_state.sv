// Labeler fields that an open clock gate may change while idle, each only while a later stage reads it
//
// The proof of mutant 95 compares this state as well as the outputs. It is the invariant that makes the
// equivalence inductive, together with the lookup's own counts and pointers, which hold in both designs and
// show that an idle labeler has no lookup left in flight.

module merge_state (
  input  logic [4:1]   stage_valid,
  input  logic [2:0]   stage_kind [1:4],
  input  logic [8:0]   stage_addr [1:4],
  input  logic         write_valid,
  input  logic [8:0]   write_addr,
  input  logic [159:0] write_data,
  input  logic [3:1]   history_valid,
  input  logic [8:0]   history_addr [1:4],
  input  logic [159:0] history_data [1:4],
  input  logic [4:1]   forward,
  input  logic [159:0] travel,
  input  logic [159:0] stats,
  input  logic [159:0] accumulator,
  output logic [1855:0] state
);

  logic [2:0]   kind4;
  logic         reads4;
  logic         stats4;
  logic [3:1]   live;
  logic [47:0]  stages;
  logic [509:0] history;
  logic [643:0] forwarded;

  assign kind4 = stage_kind[4];
  assign reads4 = kind4 == 3'd1 || kind4 == 3'd4 || kind4 == 3'd5 || kind4 == 3'd6;
  assign stats4 = kind4 == 3'd2 || kind4 == 3'd3 || kind4 == 3'd4;

  // A write-back entry at history position k meets the operations now in stages k to 3.
  assign live[1] = |stage_valid[3:1];
  assign live[2] = |stage_valid[3:2];
  assign live[3] = stage_valid[3];

  for (genvar s = 1; s <= 4; s++) begin : g_stage
    assign stages[12*s-1 -: 12] = stage_valid[s] ? {stage_kind[s], stage_addr[s]} : 12'd0;
  end

  for (genvar k = 1; k <= 3; k++) begin : g_history
    assign history[170*k-1 -: 170] = live[k] ? {history_valid[k],
                                                history_valid[k] ? {history_addr[k], history_data[k]} : 169'd0}
                                             : 170'd0;
  end

  for (genvar k = 1; k <= 4; k++) begin : g_forward
    assign forwarded[161*k-1 -: 161] = stage_valid[4] ? {forward[k], forward[k] ? history_data[k] : 160'd0}
                                                      : 161'd0;
  end

  assign state = {stage_valid, stages, write_valid, write_valid ? {write_addr, write_data} : 169'd0,
                  history, forwarded,
                  stage_valid[4] && reads4 ? travel : 160'd0,
                  stage_valid[4] && stats4 ? stats : 160'd0,
                  accumulator};

endmodule

module lookup_state #(
  parameter int ENTRIES = 8,
  parameter int PTR = $clog2(ENTRIES)
) (
  input  logic           entry_valid [ENTRIES],
  input  logic [1:0]     entry_state [ENTRIES],
  input  logic [PTR-1:0] head,
  input  logic [PTR-1:0] tail,
  input  logic [PTR:0]   used,
  input  logic [8:0]     line_total,
  input  logic [8:0]     fetched,
  input  logic [8:0]     resolved,
  input  logic [2:0]     rl_tag_valid,
  input  logic [PTR-1:0] rl_tag_entry [3],
  input  logic [2:0]     mt_tag_valid,
  input  logic [PTR-1:0] mt_tag_entry [3],
  output logic [ENTRIES+6*PTR+21:0] state
);

  localparam logic [PTR:0] FULL = ENTRIES;

  logic [3*PTR-1:0]      rl_tags;
  logic [3*PTR-1:0]      mt_tags;
  logic [ENTRIES+15:0]   holds;

  for (genvar i = 0; i < 3; i++) begin : g_tag
    assign rl_tags[PTR*i +: PTR] = rl_tag_valid[i] ? rl_tag_entry[i] : PTR'(0);
    assign mt_tags[PTR*i +: PTR] = mt_tag_valid[i] ? mt_tag_entry[i] : PTR'(0);
  end

  // Counts and pointers agree, so a drained line leaves no entry and no read behind.
  assign holds[0] = resolved <= fetched && fetched <= line_total;
  assign holds[1] = 9'(fetched - resolved) == 9'(used);
  assign holds[2] = used <= FULL;
  assign holds[3] = tail == PTR'(head + used[PTR-1:0]);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign holds[4+e] = entry_valid[e] == ((PTR+1)'(PTR'(PTR'(e) - head)) < used);
  end

  // Every run-list read in flight belongs to its own loading entry, every merge-table read to its own waiting one.
  for (genvar i = 0; i < 3; i++) begin : g_flight
    assign holds[ENTRIES+4+i] = !rl_tag_valid[i]
                                || entry_valid[rl_tag_entry[i]] && entry_state[rl_tag_entry[i]] == 2'd0;
    assign holds[ENTRIES+7+i] = !mt_tag_valid[i]
                                || entry_valid[mt_tag_entry[i]] && entry_state[mt_tag_entry[i]] == 2'd2;
  end

  assign holds[ENTRIES+10] = !(rl_tag_valid[0] && rl_tag_valid[1]) || rl_tag_entry[0] != rl_tag_entry[1];
  assign holds[ENTRIES+11] = !(rl_tag_valid[0] && rl_tag_valid[2]) || rl_tag_entry[0] != rl_tag_entry[2];
  assign holds[ENTRIES+12] = !(rl_tag_valid[1] && rl_tag_valid[2]) || rl_tag_entry[1] != rl_tag_entry[2];
  assign holds[ENTRIES+13] = !(mt_tag_valid[0] && mt_tag_valid[1]) || mt_tag_entry[0] != mt_tag_entry[1];
  assign holds[ENTRIES+14] = !(mt_tag_valid[0] && mt_tag_valid[2]) || mt_tag_entry[0] != mt_tag_entry[2];
  assign holds[ENTRIES+15] = !(mt_tag_valid[1] && mt_tag_valid[2]) || mt_tag_entry[1] != mt_tag_entry[2];

  assign state = {holds, rl_tag_valid, rl_tags, mt_tag_valid, mt_tags};

endmodule

// The labeler goes idle only with the previous line drained.
module labeler_idle (
  input  logic [1:0] state,
  input  logic       remaining,
  output logic       holds
);

  assign holds = state != 2'd0 || !remaining;

endmodule

bind lpd_labeler_merge merge_state u_merge_state (.*, .state ());
bind lpd_labeler_lookup lookup_state u_lookup_state (.*, .state ());
bind lpd_labeler labeler_idle u_labeler_idle (.*, .holds ());
