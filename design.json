{
  "top": "tfe_top",
  "files": [
    "rtl/tfe_pkg.sv",
    "rtl/tfe_clock_gate.sv",
    "rtl/tfe_reset_sync.sv",
    "rtl/tfe_sync.sv",
    "rtl/tfe_sram_256x32.sv",
    "rtl/tfe_sram_256x64.sv",
    "rtl/tfe_sine_rom.sv",
    "rtl/tfe_ingress.sv",
    "rtl/tfe_line_tracker.sv",
    "rtl/tfe_lane_position.sv",
    "rtl/tfe_template_learner.sv",
    "rtl/tfe_demodulator.sv",
    "rtl/tfe_listen_mixer.sv",
    "rtl/tfe_lane.sv",
    "rtl/tfe_nco.sv",
    "rtl/tfe_spectrum_store.sv",
    "rtl/tfe_hop_controller.sv",
    "rtl/tfe_egress.sv",
    "rtl/tfe_regs.sv",
    "rtl/tfe_mbist.sv",
    "rtl/tfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfe_tb",
    "files": [
      "tb/tfe_model.sv",
      "tb/tfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=resets",
      "+test=linesync",
      "+test=hop",
      "+test=windows",
      "+test=bist",
      "+test=egress",
      "+test=axi",
      "+test=difference"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tfe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_msps",
    "claimed": 1280
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Correlation Analysis between Transition Information of Flip-Flop sets and Power Consumption"
    ]
  }
}
