{
  "top": "cck_rsse",
  "files": [
    "build/compact_eco/src/rtl/clock_gate.sv",
    "build/compact_eco/src/rtl/sync_cell.sv",
    "build/compact_eco/src/rtl/reset_sync.sv",
    "build/compact_eco/src/rtl/tail_ram.sv",
    "build/compact_eco/src/rtl/decision_ram.sv",
    "build/compact_eco/src/rtl/input_round.sv",
    "build/compact_eco/src/rtl/tail_round.sv",
    "build/compact_eco/src/rtl/compare_select.sv",
    "build/compact_eco/src/rtl/chip_input.sv",
    "build/compact_eco/src/rtl/config_ring.sv",
    "build/compact_eco/src/rtl/tail_builder.sv",
    "build/compact_eco/src/rtl/lane.sv",
    "build/compact_eco/src/rtl/acs_bank.sv",
    "build/compact_eco/src/rtl/best_state.sv",
    "build/compact_eco/src/rtl/traceback.sv",
    "build/compact_eco/src/rtl/cck_rsse.sv"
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
      "build/compact_eco/src/tb/cck_rsse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/compact_eco/src/tests/cases"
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
    ],
    "defines": [
      "CASE_DIR=\"build/compact_eco/src/tests/cases\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/compact_eco/src/model/estimator.py",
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
