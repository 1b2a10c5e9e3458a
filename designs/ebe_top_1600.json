{
  "top": "ebe_top",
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
    "rtl/lane/ebe_lane.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/record_ingress.sv",
    "rtl/top/record_spine.sv",
    "rtl/top/lane_fifo.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/config_bridge.sv",
    "rtl/top/config_fabric.sv",
    "rtl/top/deadline_tracker.sv",
    "rtl/top/ebe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ebe_top_tb",
    "files": [
      "tb/ebe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=alternating",
      "+test=repass",
      "+test=short",
      "+test=config",
      "+test=overflow",
      "+test=resets",
      "+test=bands",
      "+test=deadline"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ebe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "ebe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ebe_top/config.mk",
    "sdc": [
      "constraints/ebe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossings_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}
