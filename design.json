{
  "top": "cck_rsse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/tail_ram.sv",
    "rtl/decision_ram.sv",
    "rtl/input_round.sv",
    "rtl/tail_round.sv",
    "rtl/compare_select.sv",
    "rtl/chip_input.sv",
    "rtl/config_ring.sv",
    "rtl/tail_builder.sv",
    "rtl/lane.sv",
    "rtl/acs_bank.sv",
    "rtl/best_state.sv",
    "rtl/traceback.sv",
    "rtl/cck_rsse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cck_rsse_tb",
    "files": [
      "tb/cck_rsse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate55",
      "+test=backtoback",
      "+test=pacing",
      "+test=saturate",
      "+test=short",
      "+test=margins",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=ring_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/estimator.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
