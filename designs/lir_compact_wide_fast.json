{
  "top": "lir",
  "files": [
    "build/compact_wide/src/rtl/lir_pkg.sv",
    "build/compact_wide/src/rtl/lir.sv",
    "build/compact_wide/src/rtl/lir_apb_bridge.sv",
    "build/compact_wide/src/rtl/lir_clock_gate.sv",
    "build/compact_wide/src/rtl/lir_control.sv",
    "build/compact_wide/src/rtl/lir_exact.sv",
    "build/compact_wide/src/rtl/lir_ingress.sv",
    "build/compact_wide/src/rtl/lir_merge.sv",
    "build/compact_wide/src/rtl/lir_record.sv",
    "build/compact_wide/src/rtl/lir_regfile.sv",
    "build/compact_wide/src/rtl/lir_reset_sync.sv",
    "build/compact_wide/src/rtl/lir_root.sv",
    "build/compact_wide/src/rtl/lir_sram_2048x39.sv",
    "build/compact_wide/src/rtl/lir_sram_256x256.sv",
    "build/compact_wide/src/rtl/lir_sram_256x64.sv",
    "build/compact_wide/src/rtl/lir_sync.sv",
    "build/compact_wide/src/rtl/lir_tree_level.sv",
    "build/compact_wide/src/rtl/lir_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lir_tb",
    "files": [
      "build/compact_wide/src/tb/lir_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/compact_wide/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/compact_wide/src/tests/cases",
      "+test=random +seed=1 +cases=build/compact_wide/src/tests/cases",
      "+test=random +seed=2 +cases=build/compact_wide/src/tests/cases",
      "+test=race +cases=build/compact_wide/src/tests/cases",
      "+test=priority +cases=build/compact_wide/src/tests/cases",
      "+test=capacity +cases=build/compact_wide/src/tests/cases",
      "+test=core_reset +sram_fill=ones +idle_zero +cases=build/compact_wide/src/tests/cases",
      "+test=apb_reset +cases=build/compact_wide/src/tests/cases",
      "+test=apb +cases=build/compact_wide/src/tests/cases",
      "+test=model +cases=build/compact_wide/src/tests/cases",
      "+test=option +cases=build/compact_wide/src/tests/cases",
      "+test=workload_option +cases=build/compact_wide/src/tests/cases"
    ]
  },
  "spec": "build/compact_wide/src/doc/plan.rst",
  "model": "build/compact_wide/src/model/lir_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/lir_compact_wide_fast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
