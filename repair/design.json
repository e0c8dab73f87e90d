{
  "top": "txs",
  "files": [
    "build/repair/src/rtl/txs_pkg.sv",
    "build/repair/src/rtl/txs_sync.sv",
    "build/repair/src/rtl/txs_reset_sync.sv",
    "build/repair/src/rtl/txs_clock_gate.sv",
    "build/repair/src/rtl/txs_sram_256x128.sv",
    "build/repair/src/rtl/txs_sram_128x64.sv",
    "build/repair/src/rtl/txs_req_in.sv",
    "build/repair/src/rtl/txs_dma_in.sv",
    "build/repair/src/rtl/txs_sched.sv",
    "build/repair/src/rtl/txs_ep_state.sv",
    "build/repair/src/rtl/txs_regs.sv",
    "build/repair/src/rtl/txs_ahb_bridge.sv",
    "build/repair/src/rtl/txs_hold_queue.sv",
    "build/repair/src/rtl/txs_builder.sv",
    "build/repair/src/rtl/txs_cdc_fifo.sv",
    "build/repair/src/rtl/txs_gearbox.sv",
    "build/repair/src/rtl/txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pipe_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pipe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "build/repair/src/tb/txs_ref_model.sv",
      "build/repair/src/tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_ack",
      "+test=reset +domain=core",
      "+test=reset +domain=pipe",
      "+test=reset +domain=hclk",
      "+test=registers",
      "+test=format",
      "+test=schedule",
      "+test=link",
      "+test=review",
      "+test=murphi",
      "+test=unlisted"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/repair/src/tb/txs_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
    "sdc": [
      "constraints/txs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
