{
  "top": "mlsd_tile",
  "files": [
    "rtl/mlsd_config_pkg.sv",
    "rtl/mlsd_bmu.sv",
    "rtl/mlsd_acs.sv",
    "rtl/mlsd_merge.sv",
    "rtl/mlsd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8275,
      "target_ns": 0.8275
    }
  ],
  "reset": null,
  "bench": {
    "top": "mlsd_tb",
    "files": [
      "rtl/mlsd_sync.sv",
      "rtl/mlsd_reset_mux.sv",
      "rtl/mlsd_clock_gate.sv",
      "rtl/mlsd_distributor.sv",
      "rtl/mlsd_assembler.sv",
      "rtl/mlsd_regbank.sv",
      "rtl/mlsd_top.sv",
      "tests/cases/acs_compare/acs_compare_cases_pkg.sv",
      "tb/mlsd_ref_pkg.sv",
      "tb/mlsd_bench_pkg.sv",
      "tb/mlsd_pins.sv",
      "tb/mlsd_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.8275",
      "+test=core_reset +seed=2 +period_ns=0.8275",
      "+test=apb_reset +seed=3 +period_ns=0.8275",
      "+test=both_resets +seed=4 +period_ns=0.8275",
      "+test=level_change +seed=5 +period_ns=0.8275",
      "+test=bypass +seed=6 +period_ns=0.8275",
      "+test=registers +seed=7 +period_ns=0.8275",
      "+test=gaps_extremes +seed=8 +period_ns=0.8275",
      "+test=tail +seed=9 +period_ns=0.8275",
      "+test=margin_align +seed=10 +period_ns=0.8275",
      "+test=test_mode +seed=11 +period_ns=0.8275",
      "+test=acs_compare +seed=12 +period_ns=0.8275"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mlsd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlsd_tile/mlsd_tile_58gbd.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
