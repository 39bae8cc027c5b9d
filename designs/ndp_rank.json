{
  "top": "ndp_rank",
  "files": [
    "rtl/lib/ndp_sync.sv",
    "rtl/lib/ndp_clock_gate.sv",
    "rtl/rank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "dfi_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "dfi_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "craton_ndp_tb",
    "instance": "dut.u_rank0",
    "files": [
      "rtl/lib/ndp_reset_sync.sv",
      "rtl/lib/ndp_clock_mux.sv",
      "rtl/lib/ndp_lockup_latch.sv",
      "rtl/lib/ndp_sram_256x128.sv",
      "rtl/lib/ndp_regfile_128x64.sv",
      "rtl/lib/ndp_regfile_64x64.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ndp_rank.func.sdc"
    ]
  },
  "goal": {
    "figure": "reduce_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
