{
  "top": "sk_flagger",
  "files": [
    "rtl/sk_pkg.sv",
    "rtl/sk_clock_gate.sv",
    "rtl/sk_reset_sync.sv",
    "rtl/sk_sram_2p_512x32.sv",
    "rtl/sk_sram_1p_256x64.sv",
    "rtl/sk_sram_1p_512x64.sv",
    "rtl/sk_evaluator.sv",
    "rtl/sk_ingress.sv",
    "rtl/sk_accumulate.sv",
    "rtl/sk_pyramid.sv",
    "rtl/sk_mask.sv",
    "rtl/sk_delay.sv",
    "rtl/sk_egress.sv",
    "rtl/sk_config.sv",
    "rtl/sk_flagger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.658,
      "target_ns": 8.658
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sk_flagger_tb",
    "files": [
      "tb/sk_flagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=all_flagged",
      "+test=shift_change",
      "+test=framing",
      "+test=readback",
      "+test=reset",
      "+test=config",
      "+test=extremes",
      "+test=mixed",
            "+test=replace_off",
            "+test=replace_off_restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sk_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sk_flagger.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 33800
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
