{
  "top": "cdec_slice",
  "files": [
    "rtl/cdec_sync.sv",
    "rtl/cdec_reset_sync.sv",
    "rtl/cdec_reset_view.sv",
    "rtl/cdec_clock_gate.sv",
    "rtl/cdec_sram_256x128.sv",
    "rtl/cdec_sram_64x256.sv",
    "rtl/cdec_sram_256x64.sv",
    "rtl/cdec_in_parser.sv",
    "rtl/cdec_config.sv",
    "rtl/cdec_bbuf_arbiter.sv",
    "rtl/cdec_series_buf.sv",
    "rtl/cdec_rans_lane.sv",
    "rtl/cdec_huffman.sv",
    "rtl/cdec_arith.sv",
    "rtl/cdec_assembler.sv",
    "rtl/cdec_out_fifo.sv",
    "rtl/cdec_out_port.sv",
    "rtl/cdec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_host",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdec_slice_tb",
    "files": [
      "build/bench/tb/cdec_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=backpressure",
      "+test=backpressure +case=limits",
      "+test=limits",
      "+test=errors",
      "+test=core_reset",
      "+test=host_reset",
      "+test=both_reset",
      "+test=core_sweep",
      "+test=host_sweep",
      "+test=status_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdec_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
