{
  "top": "rfe_slice",
  "files": [
    "rtl/slice/rfe_slice.sv",
    "rtl/slice/slice_credit_return.sv",
    "rtl/slice/slice_dispatch.sv",
    "rtl/slice/slice_input_queue.sv",
    "rtl/slice/slice_lowest_set.sv",
    "rtl/slice/slice_memory_256x128.sv",
    "rtl/slice/slice_memory_256x64.sv",
    "rtl/slice/slice_reassembler.sv",
    "rtl/slice/slice_reorder.sv",
    "rtl/slice/slice_replay_check.sv",
    "rtl/slice/slice_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfe_slice_tb",
    "files": [
      "tb/slice/rfe_slice_tb_pkg.sv",
      "tb/slice/rfe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=one_sa",
      "+test=two_sa",
      "+test=random_sa",
      "+test=window",
      "+test=install",
      "+test=home",
      "+test=fragments",
      "+test=ageing",
      "+test=reset",
      "+test=stress",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/slice.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/rfe_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
