{
  "top": "cuc_top",
  "files": [
    "rtl/cuc_active_window.v",
    "rtl/cuc_cdc_receive.v",
    "rtl/cuc_clock_gate.v",
    "rtl/cuc_counters.v",
    "rtl/cuc_coverage_tracker.v",
    "rtl/cuc_cplane_ingest.v",
    "rtl/cuc_grid_mapper.v",
    "rtl/cuc_regs.v",
    "rtl/cuc_reset_sync.v",
    "rtl/cuc_rf_64x64.v",
    "rtl/cuc_sorter.v",
    "rtl/cuc_sram_256x64.v",
    "rtl/cuc_sync.v",
    "rtl/cuc_top.v",
    "rtl/cuc_tree_builder.v",
    "rtl/cuc_tree_walker.v",
    "rtl/cuc_uplane_checker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "fab_clk",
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuc_tb",
    "files": [
      "model/cuc_model.sv",
      "tb/cuc_symbol_memory.sv",
      "tb/cuc_trace.sv",
      "tb/cuc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nostall",
      "+test=review",
      "+test=drops",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random +seed=2",
      "+test=filter +seed=3",
      "+test=ranks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cuc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cuc/setup.mk",
    "sdc": [
      "constraints/cuc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prb_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
