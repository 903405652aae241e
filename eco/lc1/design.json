{
  "top": "leine_rce",
  "files": [
    "build/lc1/rtl/rce_pkg.sv",
    "build/lc1/rtl/rce_sync.sv",
    "build/lc1/rtl/rce_reset_sync.sv",
    "build/lc1/rtl/rce_clock_gate.sv",
    "build/lc1/rtl/rce_sram.sv",
    "build/lc1/rtl/rce_counter_store.sv",
    "build/lc1/rtl/rce_range.sv",
    "build/lc1/rtl/rce_carry.sv",
    "build/lc1/rtl/rce_lane.sv",
    "build/lc1/rtl/rce_intake.sv",
    "build/lc1/rtl/rce_packer.sv",
    "build/lc1/rtl/rce_node_core.sv",
    "build/lc1/rtl/rce_ring_node.sv",
    "build/lc1/rtl/leine_rce.sv"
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
      "+test=workload +version=0x0101",
      "+test=back_to_back +version=0x0101",
      "+test=all_streams_end +version=0x0101",
      "+test=ring +version=0x0101",
      "+test=core_reset +version=0x0101",
      "+test=ring_reset +version=0x0101",
      "+test=enable +version=0x0101",
      "+test=backpressure +version=0x0101",
      "+test=flush +version=0x0101",
      "+test=carry_repeat +version=0x0101",
      "+test=short_mixed +seed=1 +version=0x0101",
      "+test=short_mixed +seed=2 +version=0x0101"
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
