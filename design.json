{
  "top": "tsf",
  "files": [
    "rtl/tsf_sram_256x32.sv",
    "rtl/tsf_sram_256x16.sv",
    "rtl/tsf_clock_gate.sv",
    "rtl/tsf_sync.sv",
    "rtl/tsf_reset_sync.sv",
    "rtl/tsf_cfg_port.sv",
    "rtl/tsf_regs.sv",
    "rtl/tsf_link_isolate.sv",
    "rtl/tsf_link_in.sv",
    "rtl/tsf_distance.sv",
    "rtl/tsf_queue_xbar.sv",
    "rtl/tsf_queue_bank.sv",
    "rtl/tsf_window_seq.sv",
    "rtl/tsf_merge.sv",
    "rtl/tsf_tangent_lane.sv",
    "rtl/tsf_vote_xbar.sv",
    "rtl/tsf_vote_bank.sv",
    "rtl/tsf_candidates.sv",
    "rtl/tsf_seg_out.sv",
    "rtl/tsf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tsf_tb",
    "files": ["model/tsf_model_pkg.sv", "tb/tsf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=quarter", "+test=idle", "+test=latency",
                 "+test=backpressure +seed=2 +next_seed=3", "+test=mixed +seed=4", "+test=settings",
                 "+test=hazards", "+test=reset_core", "+test=reset_cfg", "+test=reset_both", "+test=links"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsf_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
