{
  "top": "agusan_slrx",
  "files": [
    "rtl/agusan_pkg.sv",
    "rtl/agusan_slrx.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_check.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/dmrs_despread.sv",
    "rtl/dmrs_est.sv",
    "rtl/dmrs_gold_jump.sv",
    "rtl/dmrs_smooth.sv",
    "rtl/doppler.sv",
    "rtl/doppler_corr.sv",
    "rtl/doppler_fetch.sv",
    "rtl/grid_in.sv",
    "rtl/grid_skid.sv",
    "rtl/gridbuf.sv",
    "rtl/gridbuf_drain.sv",
    "rtl/gridbuf_out.sv",
    "rtl/hstore.sv",
    "rtl/lane.sv",
    "rtl/lane_recip.sv",
    "rtl/llr_gear.sv",
    "rtl/llr_out.sv",
    "rtl/llr_pack.sv",
    "rtl/rate_seq.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv",
    "rtl/taps.sv",
    "rtl/weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.95238,
      "target_ns": 0.95238
    },
    {
      "port": "clk_slow",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agusan_slrx_tb",
    "files": [
      "tb/agusan_slrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stall_llr",
      "+test=stall_grid",
      "+test=mods",
      "+test=patterns",
      "+test=rate",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=rate_open",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agusan_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fast.sdc",
      "constraints/slow.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_span_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
