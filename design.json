{
  "top": "tiac_top",
  "files": [
    "rtl/tiac_pkg.sv",
    "rtl/tiac_icg.sv",
    "rtl/tiac_sync.sv",
    "rtl/tiac_rst_sync.sv",
    "rtl/tiac_lane.sv",
    "rtl/tiac_stat.sv",
    "rtl/tiac_coef.sv",
    "rtl/tiac_tctl.sv",
    "rtl/tiac_tile.sv",
    "rtl/tiac_feed.sv",
    "rtl/tiac_ctl.sv",
    "rtl/tiac_sram.sv",
    "rtl/tiac_tree_add.sv",
    "rtl/tiac_seq.sv",
    "rtl/tiac_spur.sv",
    "rtl/tiac_ring.sv",
    "rtl/tiac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tiac_tb",
    "files": ["tb/tiac_tb.sv"],
    "inc": [],
    "data": ["build/vectors"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=linkdown",
      "+test=overload",
      "+test=ring",
      "+test=reset",
      "+test=saturation",
      "+test=scan",
      "+test=smallsignal",
      "+test=anticorr",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+12",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "spec/tiac.rst",
  "model": "model/tiac_model.py",
  "macros": ["fakeregfile_32x46", "tiac_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiac_top/config.mk",
    "sdc": ["constraints/tiac_top.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
