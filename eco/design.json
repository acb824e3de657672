{
  "top": "dpll_array",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/state_ram.sv",
    "build/eco/src/rtl/history_ram.sv",
    "build/eco/src/rtl/loop_multiplier.sv",
    "build/eco/src/rtl/sat_accumulator.sv",
    "build/eco/src/rtl/tdc_decode.sv",
    "build/eco/src/rtl/sample_store.sv",
    "build/eco/src/rtl/update_engine.sv",
    "build/eco/src/rtl/engine_regs.sv",
    "build/eco/src/rtl/apb_slave.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/egress_formatter.sv",
    "build/eco/src/rtl/dpll_array.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpll_array_tb",
    "files": ["build/eco/src/tb/dpll_array_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=schedule",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=errors",
      "+test=loss",
      "+test=lock_hits",
      "+test=cancel",
      "+test=traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpll_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_update_interval_cycles", "claimed": 8},
  "lineage": {"kind": "own", "documents": []}
}
