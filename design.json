{
  "top": "trancoso_tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_sram_1p_512x32.sv",
    "rtl/tmu_sram_2p_256x16.sv",
    "rtl/tmu_sram_2p_256x32.sv",
    "rtl/tmu_sram_2p_512x32.sv",
    "rtl/tmu_framing.sv",
    "rtl/tmu_phase_axis.sv",
    "rtl/tmu_phase_engine.sv",
    "rtl/tmu_template_projection.sv",
    "rtl/tmu_square.sv",
    "rtl/tmu_compare_lane.sv",
    "rtl/tmu_update_lane.sv",
    "rtl/tmu_pass_control.sv",
    "rtl/tmu_score.sv",
    "rtl/tmu_result_stream.sv",
    "rtl/tmu_axil_slave.sv",
    "rtl/tmu_regs.sv",
    "rtl/tmu_memory_access.sv",
    "rtl/trancoso_tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smallest +shift_first",
      "+test=gaps",
      "+test=phase16",
      "+test=phase32",
      "+test=framing",
      "+test=seed",
      "+test=params",
      "+test=geometry",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_cfg"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
