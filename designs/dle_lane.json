{
  "top": "dle_lane",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dle_top_tb",
    "files": ["tb/dle_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=pointers", "+test=timeouts", "+test=collisions", "+test=hotbucket",
                 "+test=apb", "+test=backpressure", "+test=reset_core", "+test=reset_apb", "+test=reset_both"]
  },
  "spec": "doc/interface.rst",
  "model": "model/dle_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dle_lane_func.sdc"]},
  "goal": {"figure": "bench_msgs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
