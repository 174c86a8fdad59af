{
  "top": "dle_top",
  "files": [
    "rtl/lane/dle_lane_pkg.sv",
    "rtl/top/dle_top_pkg.sv",
    "rtl/lane/dle_buf.sv",
    "rtl/lane/dle_hash.sv",
    "rtl/lane/dle_ingress.sv",
    "rtl/lane/dle_lane.sv",
    "rtl/lane/dle_order.sv",
    "rtl/lane/dle_ptab.sv",
    "rtl/lane/dle_result.sv",
    "rtl/lane/dle_scrub.sv",
    "rtl/lane/dle_walk.sv",
    "rtl/common/dle_sram_64x256.sv",
    "rtl/common/dle_sram_256x64.sv",
    "rtl/top/dle_cdc_handshake.sv",
    "rtl/top/dle_coll.sv",
    "rtl/top/dle_config.sv",
    "rtl/top/dle_dist.sv",
    "rtl/top/dle_evt.sv",
    "rtl/top/dle_hist.sv",
    "rtl/top/dle_hist_bank.sv",
    "rtl/top/dle_regs.sv",
    "rtl/top/dle_stats.sv",
    "rtl/top/dle_tbus.sv",
    "rtl/top/dle_top.sv",
    "rtl/common/dle_sync.sv",
    "rtl/common/dle_reset_sync.sv",
    "rtl/common/dle_sram_256x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dle_top_tb",
    "files": [
      "tb/dle_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pointers",
      "+test=timeouts",
      "+test=collisions",
      "+test=hotbucket",
      "+test=apb",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dle_model.py",
  "macros": [
    "dle_lane",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dle_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msgs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
