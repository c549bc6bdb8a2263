{
  "top": "lsu_slice",
  "files": [
    "rtl/lsu_slice.v",
    "rtl/lsu_address.v",
    "rtl/lsu_offset_table.v",
    "rtl/lsu_extract.v",
    "rtl/lsu_load_path.v",
    "rtl/lsu_slice_writeback.v",
    "rtl/lsu_store_path.v",
    "rtl/lsu_align.v",
    "rtl/lsu_ram_pair.v",
    "rtl/lsu_unpack.v",
    "rtl/lsu_pack.v",
    "rtl/lsu_format_decode.v",
    "rtl/clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsu_tb",
    "files": [
      "rtl/lsu_request_queue.v",
      "rtl/lsu_registers.v",
      "rtl/lsu_layer_offset.v",
      "rtl/lsu_outstanding.v",
      "rtl/lsu_reset.v",
      "rtl/sync_2ff.v",
      "rtl/cheadle_lsu.v",
      "rtl/lsu_writeback.v",
      "rtl/lsu_column_bounds.v",
      "rtl/lsu_return.v",
      "rtl/lsu_coalescer.v",
      "rtl/lsu_issue.v",
      "rtl/lsu_l1_request.v",
      "rtl/lsu_scoreboard.v",
      "rtl/lsu_rectangle.v",
      "rtl/lsu_store_data.v",
      "rtl/lsu_passthrough.v",
      "rtl/lsu_register_port.v",
      "rtl/lsu_row_merge.v",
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
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsu_tb.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsu_slice/config.mk",
    "sdc": [
      "flow/constraints/lsu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}