{
  "top": "lublin_cfar",
  "files": [
    "rtl/common/cfar_sync.v",
    "rtl/common/cfar_reset_sync.v",
    "rtl/sg13g2/cfar_clock_gate.v",
    "rtl/sg13g2/cfar_sram_512x64.v",
    "rtl/sg13g2/cfar_sram_64x64.v",
    "rtl/common/cfar_intake.v",
    "rtl/common/cfar_line_store.v",
    "rtl/common/cfar_column_sums.v",
    "rtl/common/cfar_window.v",
    "rtl/common/cfar_front.v",
    "rtl/common/cfar_segment_rom.v",
    "rtl/common/cfar_seed_rom.v",
    "rtl/common/cfar_looks_rom.v",
    "rtl/common/cfar_cumulant.v",
    "rtl/common/cfar_solver_lane.v",
    "rtl/common/cfar_threshold.v",
    "rtl/common/cfar_solve.v",
    "rtl/common/cfar_ring.v",
    "rtl/common/cfar_config.v",
    "rtl/common/cfar_record_out.v",
    "rtl/common/lublin_cfar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "lublin_cfar_tb",
    "files": [
      "tb/lublin_cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=scenes",
      "+test=workload",
      "+test=stalls",
      "+test=stream",
      "+test=config",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=sweep_core",
      "+test=sweep_ring",
      "+test=sweep_both",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lublin_cfar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
