{
  "top": "lir",
  "files": [
    "rtl/lir_pkg.sv",
    "rtl/lir.sv",
    "rtl/lir_apb_bridge.sv",
    "rtl/lir_clock_gate.sv",
    "rtl/lir_control.sv",
    "rtl/lir_exact.sv",
    "rtl/lir_ingress.sv",
    "rtl/lir_merge.sv",
    "rtl/lir_record.sv",
    "rtl/lir_regfile.sv",
    "rtl/lir_reset_sync.sv",
    "rtl/lir_root.sv",
    "rtl/lir_sram_2048x39.sv",
    "rtl/lir_sram_256x128.sv",
    "rtl/lir_sram_256x64.sv",
    "rtl/lir_sync.sv",
    "rtl/lir_tree_level.sv",
    "rtl/lir_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "tb/lir_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=race",
      "+test=priority",
      "+test=capacity",
      "+test=core_reset +sram_fill=ones +idle_zero",
      "+test=apb_reset",
      "+test=apb",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lir_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/lir_func.sdc"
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
