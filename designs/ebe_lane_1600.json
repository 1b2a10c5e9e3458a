{
  "top": "ebe_lane",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/lane/lane_ingress.sv",
    "rtl/lane/edge_stepper.sv",
    "rtl/lane/bias_unit.sv",
    "rtl/lane/crossing_skid.sv",
    "rtl/lane/line_table.sv",
    "rtl/lane/sort_network.sv",
    "rtl/lane/block_merge.sv",
    "rtl/lane/sort_ring.sv",
    "rtl/lane/resort.sv",
    "rtl/lane/span_merger.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/ebe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ebe_lane_tb",
    "files": [
      "tb/ebe_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=alternating",
      "+test=handoff",
      "+test=repass",
      "+test=short",
      "+test=config",
      "+test=overflow",
      "+test=resets",
      "+test=bands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ebe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ebe_lane/config.mk",
    "sdc": [
      "constraints/ebe_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossings_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
