{
  "top": "rx_dte",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/address_unit.sv",
    "rtl/block_sequencer.sv",
    "rtl/csr.sv",
    "rtl/fill_unit.sv",
    "rtl/handle_cache.sv",
    "rtl/ingress.sv",
    "rtl/offset_divider.sv",
    "rtl/payload_buffer.sv",
    "rtl/scatter.sv",
    "rtl/walk_engine.sv",
    "rtl/walk_level.sv",
    "rtl/write_master.sv",
    "rtl/rx_dte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rx_dte_tb",
    "files": [
      "model/rx_dte_model.sv",
      "tb/axi_channel_check.sv",
      "tb/rx_dte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=deep",
      "+test=small",
      "+test=inval",
      "+test=errors",
      "+test=backpressure",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=capacity",
      "+test=boundaries"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rx_dte_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rx_dte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
