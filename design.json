{
  "top": "askeaton",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_hold.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/smp_buffer.sv",
    "rtl/det_branch.sv",
    "rtl/det_acs.sv",
    "rtl/det_alpha_store.sv",
    "rtl/det_llr.sv",
    "rtl/det_ctrl.sv",
    "rtl/det_top.sv",
    "rtl/dec_schedule.sv",
    "rtl/dec_rotator.sv",
    "rtl/dec_lane.sv",
    "rtl/dec_hazard.sv",
    "rtl/dec_syndrome.sv",
    "rtl/dec_top.sv",
    "rtl/bit_out.sv",
    "rtl/loop_ctrl.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/regfile.sv",
    "rtl/askeaton.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.6,
      "target_ns": 14.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "askeaton_tb",
    "files": [
      "tb/askeaton_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=noise",
      "+test=handshake +seed=1",
      "+test=registers",
      "+test=framing",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets +seed=1",
      "+test=sleep",
      "+test=flush",
      "+test=saturate",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/askeaton_model.py",
  "macros": [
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
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
