{
  "top": "bing_olivine",
  "files": [
    "rtl/bo_aon.sv",
    "rtl/bo_axi_lite.sv",
    "rtl/bo_bist.sv",
    "rtl/bo_clamp.sv",
    "rtl/bo_clock_gate.sv",
    "rtl/bo_comb.sv",
    "rtl/bo_dech.sv",
    "rtl/bo_eq.sv",
    "rtl/bo_ffe.sv",
    "rtl/bo_lane.sv",
    "rtl/bo_lane_ctrl.sv",
    "rtl/bo_mon.sv",
    "rtl/bo_rdbk.sv",
    "rtl/bo_regs.sv",
    "rtl/bo_reset_sync.sv",
    "rtl/bo_sram_2p.sv",
    "rtl/bo_txh.sv",
    "rtl/bo_txh_band.sv",
    "rtl/bo_wake_seq.sv",
    "rtl/bo_win.sv",
    "rtl/bing_olivine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eq_clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.704,
      "target_ns": 14.704
    }
  ],
  "reset": {
    "port": "cfg_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "eq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bo_tb",
    "files": [
      "tb/bo_sram_fault_pkg.sv",
      "tb/bo_model_pkg.sv",
      "tb/bo_channel_pkg.sv",
      "tb/bo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/channel_1km.hex"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=bist",
      "+test=resets",
      "+test=txsweep",
      "+test=irregular",
      "+test=saturate",
      "+test=power",
      "+test=shadow",
      "+test=converge",
      "+test=soak +seed=1",
      "+test=soak +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bo_model_pkg.sv",
  "macros": [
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
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
