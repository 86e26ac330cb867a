{
  "top": "cdec_slice",
  "files": [
    "build/r21/src/rtl/cdec_sync.sv",
    "build/r21/src/rtl/cdec_reset_sync.sv",
    "build/r21/src/rtl/cdec_clock_gate.sv",
    "build/r21/src/rtl/cdec_sram_256x128.sv",
    "build/r21/src/rtl/cdec_sram_64x256.sv",
    "build/r21/src/rtl/cdec_sram_256x64.sv",
    "build/r21/src/rtl/cdec_in_parser.sv",
    "build/r21/src/rtl/cdec_config.sv",
    "build/r21/src/rtl/cdec_bbuf_arbiter.sv",
    "build/r21/src/rtl/cdec_series_buf.sv",
    "build/r21/src/rtl/cdec_rans_lane.sv",
    "build/r21/src/rtl/cdec_huffman.sv",
    "build/r21/src/rtl/cdec_arith.sv",
    "build/r21/src/rtl/cdec_assembler.sv",
    "build/r21/src/rtl/cdec_out_fifo.sv",
    "build/r21/src/rtl/cdec_out_port.sv",
    "build/r21/src/rtl/cdec_slice.sv"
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
      "build/r21/src/tb/cdec_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r21/src/tests/cases"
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
  "model": "build/r21/src/model/cdec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_r2.mk",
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
