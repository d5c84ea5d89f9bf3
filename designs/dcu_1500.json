{
  "top": "dcu",
  "files": [
    "rtl/dcu_pkg.sv",
    "rtl/dcu_icg.sv",
    "rtl/dcu_sync.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_coef_bank.sv",
    "rtl/dcu_col_table.sv",
    "rtl/dcu_bus_pipe.sv",
    "rtl/dcu_lane.sv",
    "rtl/dcu_ingress.sv",
    "rtl/dcu_egress.sv",
    "rtl/dcu_config.sv",
    "rtl/dcu_basis.sv",
    "rtl/dcu_drift.sv",
    "rtl/dcu_telemetry.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "clk_tel",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tel_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcu_tb",
    "files": [
      "tb/dcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.6666",
      "+test=stalls +seed=1 +period_ns=0.6666",
      "+test=stalls +seed=2 +period_ns=0.6666",
      "+test=stalls +seed=3 +period_ns=0.6666",
      "+test=config +period_ns=0.6666",
      "+test=malformed +period_ns=0.6666",
      "+test=reset_core +period_ns=0.6666",
      "+test=reset_tel +period_ns=0.6666",
      "+test=reset_both +seed=1 +period_ns=0.6666",
      "+test=reset_both +seed=2 +period_ns=0.6666",
      "+test=reset_both +seed=3 +period_ns=0.6666",
      "+test=telemetry +period_ns=0.6666"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcu_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/dcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 10240
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
