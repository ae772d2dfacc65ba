{
  "top": "chonburi_sch64",
  "files": [
    "build/sch64/src/rtl/sch_pkg.sv",
    "build/sch64/src/rtl/sch_sync.sv",
    "build/sch64/src/rtl/sch_reset_sync.sv",
    "build/sch64/src/rtl/sch_clock_gate.sv",
    "build/sch64/src/rtl/sch_sram_256x128.sv",
    "build/sch64/src/rtl/sch_sram_64x256.sv",
    "build/sch64/src/rtl/sch_fabric_pipe.sv",
    "build/sch64/src/rtl/sch_summary_build.sv",
    "build/sch64/src/rtl/sch_rt_select.sv",
    "build/sch64/src/rtl/sch_ls_select.sv",
    "build/sch64/src/rtl/sch_curve_update.sv",
    "build/sch64/src/rtl/sch_intake.sv",
    "build/sch64/src/rtl/sch_decide.sv",
    "build/sch64/src/rtl/sch_cfg.sv",
    "build/sch64/src/rtl/sch_apb.sv",
    "build/sch64/src/rtl/chonburi_sch64.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fabric", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_apb", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "chonburi_sch_tb",
    "files": [
      "sim/fakeram_256x128.v",
      "sim/fakeram7_64x256.v",
      "sim/ICGx1_ASAP7_75t_R.v",
      "build/sch64/src/model/sch_model.sv",
      "build/sch64/src/tb/chonburi_sch_tb.sv"
    ],
    "inc": ["build/sch64/src/tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_class",
      "+test=single_aggregate",
      "+test=latency",
      "+test=apb",
      "+test=resets",
      "+test=hazards +seed=5",
      "+test=wrap",
      "+test=activation",
      "+test=memstart",
      "+test=eligibility",
      "+test=events +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sch64/src/model/sch_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
