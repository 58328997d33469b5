{
  "top": "bcr_lane",
  "files": [
    "rtl/bcr_pkg.sv",
    "rtl/bcr_tables_pkg.sv",
    "rtl/bcr_clock_gate.sv",
    "rtl/bcr_reset_sync.sv",
    "rtl/bcr_sync.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_deskew.sv",
    "rtl/angle_lut.sv",
    "rtl/freq_est.sv",
    "rtl/track_atan12.sv",
    "rtl/track_derotate.sv",
    "rtl/track.sv",
    "rtl/bcr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "lane_clk", "period_ns": 0.8888, "target_ns": 0.8888}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "core_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "bcr_tb",
    "files": [
      "rtl/bcr_sram_128x64.sv",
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
      "rtl/bcr_top.sv",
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
    "instance": "dut.u_lane0",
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
    {"name": "fakeregfile_128x64", "model": "model/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/bcr_lane.cfg.tcl", "sdc": ["flow/constraints/bcr_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
