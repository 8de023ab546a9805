{
  "top": "lyssa_lpd",
  "files": [
    "rtl/lpd_sync.sv",
    "rtl/lpd_reset_sync.sv",
    "rtl/lpd_clock_gate.sv",
    "rtl/lpd_mbist_collar.sv",
    "rtl/lpd_sram_2p.sv",
    "rtl/lpd_sram_1p.sv",
    "rtl/lpd_divide_steps.sv",
    "rtl/lpd_front_end_fifo.sv",
    "rtl/lpd_labeler_lookup.sv",
    "rtl/lpd_labeler_merge.sv",
    "rtl/lpd_tree_lane.sv",
    "rtl/lpd_pixel_in.sv",
    "rtl/lpd_front_end.sv",
    "rtl/lpd_labeler.sv",
    "rtl/lpd_tracker.sv",
    "rtl/lpd_pair_builder.sv",
    "rtl/lpd_tree_lanes.sv",
    "rtl/lpd_result_out.sv",
    "rtl/lpd_regs.sv",
    "rtl/lpd_mbist.sv",
    "rtl/lyssa_lpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lyssa_lpd_tb",
    "files": [
      "tb/lyssa_lpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=basic",
      "+case=comb,noise,nesting",
      "+case=shapes,lattice,teeth,arches,combs",
      "+case=limits,shortend,separation",
      "+case=trees",
      "+case=stalls,window,bankrace",
      "+case=pixreset",
      "+case=corereset,mbistfail +sram_stuck_at=1",
      "+case=axireset,axi,unmapped",
      "+case=mbist",
      "+case=teeth,noise,lattice,nesting,separation,arches,combs +pix_period_ps=12550"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lpd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/clocks.sdc",
      "constraints/ports.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
