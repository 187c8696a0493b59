{
  "top": "mlsd_top",
  "files": [
    "build/mlsd_top_eco3/src/rtl/mlsd_config_pkg.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_bmu.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_acs.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_merge.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_tile.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_sync.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_reset_mux.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_clock_gate.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_distributor.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_assembler.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_regbank.sv",
    "build/mlsd_top_eco3/src/rtl/mlsd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mlsd_tb",
    "files": [
      "tests/cases/acs_compare/acs_compare_cases_pkg.sv",
      "build/mlsd_top_eco3/src/tb/mlsd_ref_pkg.sv",
      "build/mlsd_top_eco3/src/tb/mlsd_bench_pkg.sv",
      "build/mlsd_top_eco3/src/tb/mlsd_pins.sv",
      "build/mlsd_top_eco3/src/tb/mlsd_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=level_change +seed=5",
      "+test=bypass +seed=6",
      "+test=registers +seed=7",
      "+test=gaps_extremes +seed=8",
      "+test=tail +seed=9",
      "+test=margin_align +seed=10",
      "+test=test_mode +seed=11",
      "+test=acs_compare +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mlsd_model.py",
  "macros": [
    "mlsd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlsd_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
