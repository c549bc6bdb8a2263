{
  "top": "cheadle_lsu",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsu_tb",
    "files": [
      "tb/lsu_tb_ref.sv",
      "tb/lsu_tb_traffic.sv",
      "tb/lsu_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rates",
      "+test=formats",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=oneline",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsu_tb.sv",
  "macros": [
    "fakeram7_64x256",
    "lsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cheadle_lsu/config.mk",
    "sdc": [
      "flow/constraints/cheadle_lsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}