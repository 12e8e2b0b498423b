{
  "top": "rainier_mei",
  "files": [
    "rtl/mei_pkg.sv",
    "rtl/mei_synth_pkg.sv",
    "rtl/mei_accum.sv",
    "rtl/mei_cfg.sv",
    "rtl/mei_cfg_copy.sv",
    "rtl/mei_clock_gate.sv",
    "rtl/mei_demod.sv",
    "rtl/mei_fp32_fma.sv",
    "rtl/mei_fp32_from_int.sv",
    "rtl/mei_fp32_recip.sv",
    "rtl/mei_nmb.sv",
    "rtl/mei_regport.sv",
    "rtl/mei_reset_sync.sv",
    "rtl/mei_result.sv",
    "rtl/mei_seq.sv",
    "rtl/mei_solver.sv",
    "rtl/mei_sram_1p512x64.sv",
    "rtl/mei_sram_2p256x32.sv",
    "rtl/mei_sync2.sv",
    "rtl/mei_synth.sv",
    "rtl/mei_synth_lane.sv",
    "rtl/mei_synth_prog.sv",
    "rtl/rainier_mei.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rainier_mei_tb",
    "files": [
      "tb/rainier_mei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=backpressure",
      "+test=shifts",
      "+test=lm_cases",
      "+test=ranges",
      "+test=stall",
      "+test=reset_inv"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rainier_mei.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycles_over_target",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
