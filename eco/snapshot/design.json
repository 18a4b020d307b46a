{
  "top": "l1d_prefetch",
  "files": [
    "build/l1d_prefetch_snapshot/src/rtl/sync_2ff.sv",
    "build/l1d_prefetch_snapshot/src/rtl/clock_gate.sv",
    "build/l1d_prefetch_snapshot/src/rtl/table_sram.sv",
    "build/l1d_prefetch_snapshot/src/rtl/buffer_sram.sv",
    "build/l1d_prefetch_snapshot/src/rtl/producer_window.sv",
    "build/l1d_prefetch_snapshot/src/rtl/pair_table.sv",
    "build/l1d_prefetch_snapshot/src/rtl/prefetch_queue.sv",
    "build/l1d_prefetch_snapshot/src/rtl/prefetch_buffer.sv",
    "build/l1d_prefetch_snapshot/src/rtl/prefetch_regs.sv",
    "build/l1d_prefetch_snapshot/src/rtl/l1d_prefetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_prefetch_tb",
    "files": [
      "build/l1d_prefetch_snapshot/src/tb/l1d_prefetch_tb.sv"
    ],
    "inc": [
      "build/l1d_prefetch_snapshot/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset +then=snapshot_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=evict_race",
      "+test=duplicates",
      "+test=invalidate",
      "+test=training",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/l1d_prefetch_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/l1d_prefetch_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Feedback prefetching mechanism for linked data structures"
    ]
  }
}
