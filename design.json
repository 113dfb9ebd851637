{
  "top": "elmvale_csi",
  "files": [
    "rtl/exp_table_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/exp_lane.sv",
    "rtl/log_accumulator.sv",
    "rtl/cqi_slice.sv",
    "rtl/rate_search.sv",
    "rtl/ingress.sv",
    "rtl/sinr_buffer.sv",
    "rtl/lane_feed.sv",
    "rtl/subband_pass.sv",
    "rtl/elmvale_csi.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "elmvale_csi_tb",
    "files": ["tb/elmvale_csi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=short",
      "+test=reset",
      "+test=rank4",
      "+test=fifo",
      "+test=malformed",
      "+test=random1",
      "+test=random2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/elmvale_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
