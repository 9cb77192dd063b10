{
  "top": "cuc_top",
  "files": [
    "build/cuc_eco/src/rtl/cuc_active_window.v",
    "build/cuc_eco/src/rtl/cuc_cdc_receive.v",
    "build/cuc_eco/src/rtl/cuc_clock_gate.v",
    "build/cuc_eco/src/rtl/cuc_counters.v",
    "build/cuc_eco/src/rtl/cuc_coverage_tracker.v",
    "build/cuc_eco/src/rtl/cuc_cplane_ingest.v",
    "build/cuc_eco/src/rtl/cuc_grid_mapper.v",
    "build/cuc_eco/src/rtl/cuc_regs.v",
    "build/cuc_eco/src/rtl/cuc_reset_sync.v",
    "build/cuc_eco/src/rtl/cuc_rf_64x64.v",
    "build/cuc_eco/src/rtl/cuc_sorter.v",
    "build/cuc_eco/src/rtl/cuc_sram_256x64.v",
    "build/cuc_eco/src/rtl/cuc_sync.v",
    "build/cuc_eco/src/rtl/cuc_top.v",
    "build/cuc_eco/src/rtl/cuc_tree_builder.v",
    "build/cuc_eco/src/rtl/cuc_tree_walker.v",
    "build/cuc_eco/src/rtl/cuc_uplane_checker.v"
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
      "build/cuc_eco/src/model/cuc_model.sv",
      "build/cuc_eco/src/tb/cuc_symbol_memory.sv",
      "build/cuc_eco/src/tb/cuc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +beam_override=1",
      "+test=review",
      "+test=credits",
      "+test=ranks",
      "+test=drops +beam_override=1",
      "+test=reset_core +beam_override=1",
      "+test=reset_fabric +beam_override=1",
      "+test=reset_both +beam_override=1",
      "+test=random +seed=2 +beam_override=1",
      "+test=filter +seed=3 +beam_override=1",
      "+test=override",
      "+test=override_switch"
    ]
  },
  "spec": "doc/eco.rst",
  "model": "build/cuc_eco/src/model/cuc_model.sv",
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
