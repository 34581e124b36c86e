{
  "top": "isopod_rss",
  "files": [
    "rtl/rss_pkg.sv",
    "rtl/rss_clock_gate.sv",
    "rtl/rss_reset_sync.sv",
    "rtl/rss_sram_256x128.sv",
    "rtl/rss_sram_256x64.sv",
    "rtl/rss_regfile_128x64.sv",
    "rtl/rss_fifo.sv",
    "rtl/rss_skid.sv",
    "rtl/rss_arbiter.sv",
    "rtl/rss_rx.sv",
    "rtl/rss_extract.sv",
    "rtl/rss_hash.sv",
    "rtl/rss_indirection.sv",
    "rtl/rss_dispatch.sv",
    "rtl/rss_staging.sv",
    "rtl/rss_slice_picker.sv",
    "rtl/rss_slice.sv",
    "rtl/rss_issuer.sv",
    "rtl/rss_events.sv",
    "rtl/rss_config.sv",
    "rtl/isopod_rss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "isopod_rss_tb",
    "files": [
      "tb/isopod_rss_tb_pkg.sv",
      "tb/isopod_rss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=basic",
      "+test=hash",
      "+test=workload",
      "+test=dispatch",
      "+test=beats",
      "+test=latency",
      "+test=timeout",
      "+test=errors",
      "+test=disable",
      "+test=reset",
      "+test=queue",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rss_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/isopod_rss_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
