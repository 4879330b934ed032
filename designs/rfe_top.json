{
  "top": "rfe_top",
  "files": [
    "rtl/common/rfe_credit_counter.sv",
    "rtl/common/rfe_credit_return.sv",
    "rtl/common/rfe_fifo2.sv",
    "rtl/common/rfe_fifo4.sv",
    "rtl/common/rfe_reset_sync.sv",
    "rtl/common/rfe_sync2.sv",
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
    "rtl/slice/slice_slots.sv",
    "rtl/top/rfe_apb_regs.sv",
    "rtl/top/rfe_completion_return.sv",
    "rtl/top/rfe_dispatch_merge.sv",
    "rtl/top/rfe_distributor.sv",
    "rtl/top/rfe_ingress.sv",
    "rtl/top/rfe_lane_arbiter.sv",
    "rtl/top/rfe_release_merge.sv",
    "rtl/top/rfe_sync2_busy.sv",
    "rtl/top/rfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rfe_top_tb",
    "files": [
      "tb/top/rfe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_slice",
      "+test=release_hold",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=credits",
      "+test=fragments",
      "+test=window",
      "+test=cases",
      "+test=pclk_late,apb_reset_command +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/slice.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rfe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/rfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
