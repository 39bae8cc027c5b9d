{
  "top": "craton_ndp",
  "files": [
    "rtl/lib/ndp_sync.sv",
    "rtl/lib/ndp_reset_sync.sv",
    "rtl/lib/ndp_clock_gate.sv",
    "rtl/lib/ndp_clock_mux.sv",
    "rtl/lib/ndp_lockup_latch.sv",
    "rtl/lib/ndp_sram_256x128.sv",
    "rtl/lib/ndp_regfile_128x64.sv",
    "rtl/lib/ndp_regfile_64x64.sv",
    "rtl/rank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "host_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "dfi_clk0", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "dfi_clk1", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "dfi_clk2", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "dfi_clk3", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "host_rst_n", "active": "low", "sync": false},
    {"port": "dfi_rst_n0", "active": "low", "sync": false},
    {"port": "dfi_rst_n1", "active": "low", "sync": false},
    {"port": "dfi_rst_n2", "active": "low", "sync": false},
    {"port": "dfi_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "craton_ndp_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_rows",
      "+test=rowhit_maxlat +phy_latency=6",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_host",
      "+test=reset_dfi2",
      "+test=reset_dfi1",
      "+test=ownership +own_us=100",
      "+test=backpressure",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ndp_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "ndp_rank"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/craton_ndp.func.sdc"]
  },
  "goal": {"figure": "reduce_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
