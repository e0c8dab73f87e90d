{
  "top": "txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sram_256x128.sv",
    "rtl/txs_sram_128x64.sv",
    "rtl/txs_req_in.sv",
    "rtl/txs_dma_in.sv",
    "rtl/txs_sched.sv",
    "rtl/txs_ep_state.sv",
    "rtl/txs_regs.sv",
    "rtl/txs_ahb_bridge.sv",
    "rtl/txs_hold_queue.sv",
    "rtl/txs_builder.sv",
    "rtl/txs_cdc_fifo.sv",
    "rtl/txs_gearbox.sv",
    "rtl/txs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pipe_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pipe_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txs_tb",
    "files": ["tb/txs_ref_model.sv", "tb/txs_tb.sv"],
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
      "+test=murphi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/txs_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txs_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
