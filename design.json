{
  "top": "repair_analyzer",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/lane_compressor.sv",
    "rtl/lane_count.sv",
    "rtl/lane_list.sv",
    "rtl/lane_must_repair.sv",
    "rtl/plane_lane.sv",
    "rtl/lane_solver_prefetch.sv",
    "rtl/lane_solver_slots.sv",
    "rtl/lane_solver_stack.sv",
    "rtl/lane_solver.sv",
    "rtl/solver_dispatch.sv",
    "rtl/fail_input.sv",
    "rtl/result_unit.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/status_sync.sv",
    "rtl/repair_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 12.0, "target_ns": 12.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "repair_analyzer_tb",
    "files": ["tb/repair_analyzer_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=rst_core +seed=5",
      "+test=rst_apb +seed=7",
      "+test=rst_both +seed=11",
      "+test=stream_err +seed=13",
      "+test=budgets",
      "+test=nodes",
      "+test=list",
      "+test=review",
      "+test=regs",
      "+test=random +seed=17"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/repair_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_region_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
