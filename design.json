{
  "top": "leine_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram.sv",
    "rtl/rce_counter_store.sv",
    "rtl/rce_range.sv",
    "rtl/rce_carry.sv",
    "rtl/rce_lane.sv",
    "rtl/rce_intake.sv",
    "rtl/rce_packer.sv",
    "rtl/rce_node_core.sv",
    "rtl/rce_ring_node.sv",
    "rtl/leine_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leine_rce_tb",
    "files": [
      "tb/rce_tb_coder.sv",
      "tb/leine_rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=all_streams_end",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=enable",
      "+test=backpressure",
      "+test=flush",
      "+test=carry_repeat",
      "+test=short_mixed +seed=1",
      "+test=short_mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
