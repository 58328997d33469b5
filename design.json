{
  "top": "bcr_top",
  "files": [
    "rtl/bcr_pkg.sv",
    "rtl/bcr_tables_pkg.sv",
    "rtl/bcr_clock_gate.sv",
    "rtl/bcr_reset_sync.sv",
    "rtl/bcr_sync.sv",
    "rtl/bcr_sram_128x64.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_deskew.sv",
    "rtl/angle_lut.sv",
    "rtl/freq_est.sv",
    "rtl/track_atan12.sv",
    "rtl/track_derotate.sv",
    "rtl/track.sv",
    "rtl/bcr_lane.sv",
    "rtl/apb_core_if.sv",
    "rtl/apb_regs.sv",
    "rtl/burst_aligner.sv",
    "rtl/burst_framer.sv",
    "rtl/burst_reader.sv",
    "rtl/burst_ctrl.sv",
    "rtl/lookahead_buf.sv",
    "rtl/est_combine.sv",
    "rtl/window_xchg.sv",
    "rtl/fec_out.sv",
    "rtl/bcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "lane_clk0", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "lane_clk1", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "lane_clk2", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "lane_clk3", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bcr_tb",
    "files": [
      "model/bcr_model_pkg.sv",
      "tb/bcr_tb_pkg.sv",
      "tb/bcr_apb_master.sv",
      "tb/bcr_lane_driver.sv",
      "tb/bcr_fec_monitor.sv",
      "tb/bcr_tb_harness.sv",
      "tb/bcr_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=back_to_back_p16",
      "+test=back_to_back_p64",
      "+test=idle_stall",
      "+test=skew_pos",
      "+test=skew_neg",
      "+test=short_burst",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_apb",
      "+test=apb",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bcr_model_pkg.sv",
  "macros": [
    {"name": "fakeregfile_128x64", "model": "model/fakeregfile_128x64.sv"},
    {"name": "bcr_lane", "model": "rtl/bcr_lane.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/bcr_top.cfg.tcl", "sdc": ["flow/constraints/bcr_top.func.sdc"]},
  "goal": {"figure": "full_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
