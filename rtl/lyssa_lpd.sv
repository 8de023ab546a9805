// Lyssa-LPD headlamp and taillight pair detector

module lyssa_lpd #(
  parameter int LANES = 4
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,

  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  // scan stitching after synthesis connects the chains
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // resets and test
  logic pix_reset_n;
  logic core_reset_n;
  logic core_func_rst_n;
  logic axi_reset_n;
  logic test_en;
  logic bist_hold;

  lpd_reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (pix_reset_n)
  );

  lpd_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  lpd_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (axi_reset_n)
  );

  // BIST holds the functional core logic in reset. Both inputs of the gate
  // come from flops of the core domain, and test_mode hands the reset to the
  // pin for scan.
  assign core_func_rst_n = test_mode ? core_rst_n : core_reset_n && !bist_hold;
  assign test_en = test_mode || scan_en;

  // Scan stitching after synthesis connects the chains to these ports.
  assign scan_out = 8'd0;

  // pixel input
  logic        fifo_valid;
  logic [33:0] fifo_data;
  logic        fifo_pop;
  logic        pix_domain_reset;

  // settings
  logic        cfg_enable;
  logic        cfg_trees_valid;
  logic [10:0] cfg_width;
  logic [10:0] cfg_height;
  logic [11:0] cfg_level0;
  logic [11:0] cfg_level1;
  logic [11:0] cfg_level2;
  logic [11:0] cfg_level3;
  logic [9:0]  cfg_red_margin;
  logic [9:0]  cfg_white_tol;
  logic [11:0] cfg_min_area;
  logic [11:0] cfg_match_dist;
  logic [10:0] cfg_pair_dx;
  logic [10:0] cfg_pair_dy;
  logic [19:0] cfg_score_threshold;

  // frame copy
  logic        bank_free;
  logic        fe_frame_accept;
  logic [11:0] fc_min_area;
  logic [11:0] fc_match_dist;
  logic [10:0] fc_pair_dx;
  logic [10:0] fc_pair_dy;
  logic [19:0] fc_score_threshold;
  logic        frame_active;

  // front end to labeler
  logic         event_valid;
  logic [2:0]   event_type;
  logic [10:0]  event_x;
  logic         event_pop;
  logic [136:0] run_stats;
  logic         stats_pop;
  logic [11:0]  line_position;
  logic         line_position_valid;

  // labeler to tracker
  logic         lab_frame_start;
  logic         blob_valid;
  logic [159:0] blob_desc;
  logic         blob_ready;
  logic         lab_frame_end;
  logic         lab_frame_abort;

  // tracker to pair builder
  logic         pairs_request;
  logic         pairs_bank;
  logic [7:0]   pairs_count;
  logic [15:0]  pairs_frame;
  logic [10:0]  pairs_dx;
  logic [10:0]  pairs_dy;
  logic [19:0]  pairs_threshold;
  logic         pairs_start;
  logic         pairs_fetched;
  logic         pb_ts_req;
  logic [7:0]   pb_ts_addr;
  logic         pb_ts_gnt;
  logic         pb_th_req;
  logic [8:0]   pb_th_addr;
  logic [63:0]  ts_rdata;
  logic [63:0]  th_rdata;

  // pair builder to lanes and result output
  logic         scoring_active;
  logic         pair_valid;
  logic         pair_ready;
  logic [191:0] pair_features;
  logic [27:0]  pair_ids;
  logic         pair_first;
  logic         lanes_idle;
  logic         frame_end;
  logic [15:0]  frame_number;
  logic [19:0]  score_threshold;

  // lanes to result output
  logic         result_room;
  logic         pair_issue;
  logic         score_valid;
  logic [19:0]  score;
  logic [27:0]  score_ids;

  // tree store access
  logic         tree_req;
  logic         tree_we;
  logic [5:0]   tree_index;
  logic [3:0]   tree_word;
  logic [31:0]  tree_wdata;
  logic [3:0]   tree_wstrb;
  logic         tree_ack;
  logic [31:0]  tree_rdata;

  // status and counters
  logic         cnt_runs_dropped;
  logic         cnt_events_dropped;
  logic         cnt_blobs_dropped;
  logic         cnt_pairs_dropped;
  logic         cnt_frames_discarded;
  logic         cnt_short_frames;
  logic         cnt_frames_done;
  logic [7:0]   last_blobs;
  logic [12:0]  last_pairs;
  logic [12:0]  last_accepted;
  logic [19:0]  score_cycles;
  logic         tail_active;
  logic         core_idle;

  // memory BIST
  logic         bist_en;
  logic         bist_start;
  logic [7:0]   labeler_bist_done;
  logic [7:0]   labeler_bist_fail;
  logic [1:0]   tracker_bist_done;
  logic [1:0]   tracker_bist_fail;
  logic [4:0]   lanes_bist_done;
  logic [4:0]   lanes_bist_fail;
  logic [14:0]  bist_failed;
  logic         bist_result_done;
  logic         bist_result_fail;

  lpd_pixel_in u_pixel_in (
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_reset_n),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tuser        (pix_tuser),
    .pix_tlast        (pix_tlast),
    .clk              (core_clk),
    .rst_n            (core_func_rst_n),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .pix_domain_reset (pix_domain_reset)
  );

  lpd_front_end u_front_end (
    .clk                  (core_clk),
    .rst_n                (core_func_rst_n),
    .test_en              (test_en),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .fifo_pop             (fifo_pop),
    .pix_domain_reset     (pix_domain_reset),
    .cfg_enable           (cfg_enable),
    .cfg_trees_valid      (cfg_trees_valid),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_level0           (cfg_level0),
    .cfg_level1           (cfg_level1),
    .cfg_level2           (cfg_level2),
    .cfg_level3           (cfg_level3),
    .cfg_red_margin       (cfg_red_margin),
    .cfg_white_tol        (cfg_white_tol),
    .cfg_min_area         (cfg_min_area),
    .cfg_match_dist       (cfg_match_dist),
    .cfg_pair_dx          (cfg_pair_dx),
    .cfg_pair_dy          (cfg_pair_dy),
    .cfg_score_threshold  (cfg_score_threshold),
    .bank_free            (bank_free),
    .fe_frame_accept      (fe_frame_accept),
    .fc_min_area          (fc_min_area),
    .fc_match_dist        (fc_match_dist),
    .fc_pair_dx           (fc_pair_dx),
    .fc_pair_dy           (fc_pair_dy),
    .fc_score_threshold   (fc_score_threshold),
    .frame_active         (frame_active),
    .event_valid          (event_valid),
    .event_type           (event_type),
    .event_x              (event_x),
    .event_pop            (event_pop),
    .run_stats            (run_stats),
    .stats_pop            (stats_pop),
    .line_position        (line_position),
    .line_position_valid  (line_position_valid),
    .cnt_runs_dropped     (cnt_runs_dropped),
    .cnt_events_dropped   (cnt_events_dropped),
    .cnt_frames_discarded (cnt_frames_discarded),
    .cnt_short_frames     (cnt_short_frames)
  );

  lpd_labeler u_labeler (
    .clk                 (core_clk),
    .rst_n               (core_func_rst_n),
    .test_en             (test_en),
    .event_valid         (event_valid),
    .event_type          (event_type),
    .event_x             (event_x),
    .event_pop           (event_pop),
    .run_stats           (run_stats),
    .stats_pop           (stats_pop),
    .line_position       (line_position),
    .line_position_valid (line_position_valid),
    .lab_frame_start     (lab_frame_start),
    .blob_valid          (blob_valid),
    .blob_desc           (blob_desc),
    .blob_ready          (blob_ready),
    .lab_frame_end       (lab_frame_end),
    .lab_frame_abort     (lab_frame_abort),
    .bist_en             (bist_en),
    .bist_start          (bist_start),
    .bist_done           (labeler_bist_done),
    .bist_fail           (labeler_bist_fail)
  );

  lpd_tracker u_tracker (
    .clk                (core_clk),
    .rst_n              (core_func_rst_n),
    .test_en            (test_en),
    .fe_frame_accept    (fe_frame_accept),
    .fc_min_area        (fc_min_area),
    .fc_match_dist      (fc_match_dist),
    .fc_pair_dx         (fc_pair_dx),
    .fc_pair_dy         (fc_pair_dy),
    .fc_score_threshold (fc_score_threshold),
    .bank_free          (bank_free),
    .lab_frame_start    (lab_frame_start),
    .blob_valid         (blob_valid),
    .blob_desc          (blob_desc),
    .blob_ready         (blob_ready),
    .lab_frame_end      (lab_frame_end),
    .lab_frame_abort    (lab_frame_abort),
    .pairs_request      (pairs_request),
    .pairs_bank         (pairs_bank),
    .pairs_count        (pairs_count),
    .pairs_frame        (pairs_frame),
    .pairs_dx           (pairs_dx),
    .pairs_dy           (pairs_dy),
    .pairs_threshold    (pairs_threshold),
    .pairs_start        (pairs_start),
    .pairs_fetched      (pairs_fetched),
    .pb_ts_req          (pb_ts_req),
    .pb_ts_addr         (pb_ts_addr),
    .pb_ts_gnt          (pb_ts_gnt),
    .pb_th_req          (pb_th_req),
    .pb_th_addr         (pb_th_addr),
    .ts_rdata           (ts_rdata),
    .th_rdata           (th_rdata),
    .cnt_frames_done    (cnt_frames_done),
    .core_idle          (core_idle),
    .tail_active        (tail_active),
    .cnt_blobs_dropped  (cnt_blobs_dropped),
    .bist_en            (bist_en),
    .bist_start         (bist_start),
    .bist_done          (tracker_bist_done),
    .bist_fail          (tracker_bist_fail)
  );

  lpd_pair_builder u_pair_builder (
    .clk               (core_clk),
    .rst_n             (core_func_rst_n),
    .test_en           (test_en),
    .pairs_request     (pairs_request),
    .pairs_bank        (pairs_bank),
    .pairs_count       (pairs_count),
    .pairs_frame       (pairs_frame),
    .pairs_dx          (pairs_dx),
    .pairs_dy          (pairs_dy),
    .pairs_threshold   (pairs_threshold),
    .pairs_start       (pairs_start),
    .pairs_fetched     (pairs_fetched),
    .pb_ts_req         (pb_ts_req),
    .pb_ts_addr        (pb_ts_addr),
    .pb_ts_gnt         (pb_ts_gnt),
    .ts_rdata          (ts_rdata),
    .pb_th_req         (pb_th_req),
    .pb_th_addr        (pb_th_addr),
    .th_rdata          (th_rdata),
    .scoring_active    (scoring_active),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_features     (pair_features),
    .pair_ids          (pair_ids),
    .pair_first        (pair_first),
    .lanes_idle        (lanes_idle),
    .frame_end         (frame_end),
    .frame_number      (frame_number),
    .score_threshold   (score_threshold),
    .cnt_frames_done   (cnt_frames_done),
    .cnt_pairs_dropped (cnt_pairs_dropped),
    .last_blobs        (last_blobs),
    .last_pairs        (last_pairs)
  );

  lpd_tree_lanes #(
    .LANES (LANES)
  ) u_tree_lanes (
    .clk             (core_clk),
    .rst_n           (core_func_rst_n),
    .test_en         (test_en),
    .scoring_active  (scoring_active),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .pair_features   (pair_features),
    .pair_ids        (pair_ids),
    .pair_first      (pair_first),
    .lanes_idle      (lanes_idle),
    .result_room     (result_room),
    .pair_issue      (pair_issue),
    .score_valid     (score_valid),
    .score           (score),
    .score_ids       (score_ids),
    .cnt_frames_done (cnt_frames_done),
    .score_cycles    (score_cycles),
    .tree_req        (tree_req),
    .tree_we         (tree_we),
    .tree_index      (tree_index),
    .tree_word       (tree_word),
    .tree_wdata      (tree_wdata),
    .tree_wstrb      (tree_wstrb),
    .tree_ack        (tree_ack),
    .tree_rdata      (tree_rdata),
    .bist_en         (bist_en),
    .bist_start      (bist_start),
    .bist_done       (lanes_bist_done),
    .bist_fail       (lanes_bist_fail)
  );

  lpd_result_out #(
    .LANES (LANES)
  ) u_result_out (
    .clk             (core_clk),
    .rst_n           (core_func_rst_n),
    .test_en         (test_en),
    .pair_issue      (pair_issue),
    .result_room     (result_room),
    .score_valid     (score_valid),
    .score           (score),
    .score_ids       (score_ids),
    .frame_end       (frame_end),
    .frame_number    (frame_number),
    .score_threshold (score_threshold),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tlast       (res_tlast),
    .res_tready      (res_tready),
    .cnt_frames_done (cnt_frames_done),
    .last_accepted   (last_accepted)
  );

  lpd_regs #(
    .LANES (LANES)
  ) u_regs (
    .axi_clk              (axi_clk),
    .axi_rst_n            (axi_reset_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .axil_awaddr          (axil_awaddr),
    .axil_awvalid         (axil_awvalid),
    .axil_awready         (axil_awready),
    .axil_wdata           (axil_wdata),
    .axil_wstrb           (axil_wstrb),
    .axil_wvalid          (axil_wvalid),
    .axil_wready          (axil_wready),
    .axil_bresp           (axil_bresp),
    .axil_bvalid          (axil_bvalid),
    .axil_bready          (axil_bready),
    .axil_araddr          (axil_araddr),
    .axil_arvalid         (axil_arvalid),
    .axil_arready         (axil_arready),
    .axil_rdata           (axil_rdata),
    .axil_rresp           (axil_rresp),
    .axil_rvalid          (axil_rvalid),
    .axil_rready          (axil_rready),
    .cfg_enable           (cfg_enable),
    .cfg_trees_valid      (cfg_trees_valid),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_level0           (cfg_level0),
    .cfg_level1           (cfg_level1),
    .cfg_level2           (cfg_level2),
    .cfg_level3           (cfg_level3),
    .cfg_red_margin       (cfg_red_margin),
    .cfg_white_tol        (cfg_white_tol),
    .cfg_min_area         (cfg_min_area),
    .cfg_match_dist       (cfg_match_dist),
    .cfg_pair_dx          (cfg_pair_dx),
    .cfg_pair_dy          (cfg_pair_dy),
    .cfg_score_threshold  (cfg_score_threshold),
    .tree_req             (tree_req),
    .tree_we              (tree_we),
    .tree_index           (tree_index),
    .tree_word            (tree_word),
    .tree_wdata           (tree_wdata),
    .tree_wstrb           (tree_wstrb),
    .tree_ack             (tree_ack),
    .tree_rdata           (tree_rdata),
    .cnt_runs_dropped     (cnt_runs_dropped),
    .cnt_events_dropped   (cnt_events_dropped),
    .cnt_blobs_dropped    (cnt_blobs_dropped),
    .cnt_pairs_dropped    (cnt_pairs_dropped),
    .cnt_frames_discarded (cnt_frames_discarded),
    .cnt_short_frames     (cnt_short_frames),
    .cnt_frames_done      (cnt_frames_done),
    .last_blobs           (last_blobs),
    .last_pairs           (last_pairs),
    .last_accepted        (last_accepted),
    .score_cycles         (score_cycles),
    .frame_active         (frame_active),
    .tail_active          (tail_active),
    .core_idle            (core_idle),
    .bist_hold            (bist_hold),
    .bist_done            (bist_result_done),
    .bist_fail            (bist_result_fail),
    .bist_failed          (bist_failed)
  );

  lpd_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .mbist_en    (mbist_en),
    .macro_done  ({lanes_bist_done, tracker_bist_done, labeler_bist_done}),
    .macro_fail  ({lanes_bist_fail, tracker_bist_fail, labeler_bist_fail}),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_start  (bist_start),
    .mbist_done  (bist_result_done),
    .mbist_fail  (bist_result_fail),
    .bist_failed (bist_failed)
  );

  assign mbist_done = bist_result_done;
  assign mbist_fail = bist_result_fail;

endmodule
