{
  "top": "chabazite",
  "files": [
    "rtl/chabazite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_counter.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/input_stage.sv",
    "rtl/tree_top.sv",
    "rtl/tree_level.sv",
    "rtl/leaf_stage.sv",
    "rtl/rule_stage.sv",
    "rtl/decide.sv",
    "rtl/verdict_stage.sv",
    "rtl/time_of_week.sv",
    "rtl/gate_list.sv",
    "rtl/ring_node.sv",
    "rtl/config_port.sv",
    "rtl/maint_relay.sv",
    "rtl/chabazite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.72,
      "target_ns": 6.72
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chabazite_tb",
    "files": [
      "tb/chabazite_model.sv",
      "tb/chabazite_bench_pkg.sv",
      "tb/chabazite_ports.sv",
      "tb/chabazite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=enable",
      "+test=ptp",
      "+test=update",
      "+test=week",
      "+test=recovery",
      "+test=ager",
      "+test=collision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/chabazite_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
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
