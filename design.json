{
  "top": "fsa_top",
  "files": [
    "rtl/fsa_cfg.sv",
    "rtl/fsa_cfg_parser.sv",
    "rtl/fsa_clkgate.sv",
    "rtl/fsa_clkmux.sv",
    "rtl/fsa_corr.sv",
    "rtl/fsa_corr_array.sv",
    "rtl/fsa_corr_fraction.sv",
    "rtl/fsa_corr_peak.sv",
    "rtl/fsa_corr_prbs.sv",
    "rtl/fsa_deskew.sv",
    "rtl/fsa_interp.sv",
    "rtl/fsa_lane.sv",
    "rtl/fsa_lane_read.sv",
    "rtl/fsa_lane_restart.sv",
    "rtl/fsa_lane_write.sv",
    "rtl/fsa_loop.sv",
    "rtl/fsa_loop_bank.sv",
    "rtl/fsa_nco.sv",
    "rtl/fsa_rf_32x46.sv",
    "rtl/fsa_rst_sync.sv",
    "rtl/fsa_seq.sv",
    "rtl/fsa_sram_128x64.sv",
    "rtl/fsa_sram_256x64.sv",
    "rtl/fsa_sync.sv",
    "rtl/fsa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rclk0",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "rclk1",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "rclk2",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "rclk3",
      "period_ns": 1.777,
      "target_ns": 1.777
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsa_tb",
    "files": [
      "model/fsa_model_pkg.sv",
      "tb/fsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=steady_step",
      "+test=fraction_sweep",
      "+test=search_ends",
      "+test=delay_ramp",
      "+test=misread",
      "+test=seed_change",
      "+test=history",
      "+test=overflow"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fsa_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fsa/setup.tcl",
    "sdc": [
      "constraints/fsa_func.sdc",
      "constraints/fsa_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital Compensation for Timing Mismatches in Interleaved ADCs, sections III.A and III.B"
    ]
  }
}
