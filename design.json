{
  "top": "paut_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_out_mux.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/link_capture.sv",
    "rtl/link_fifo.sv",
    "rtl/frame_assembler.sv",
    "rtl/link_rx.sv",
    "rtl/config_regs.sv",
    "rtl/config_readback.sv",
    "rtl/shot_control.sv",
    "rtl/aperture_xbar.sv",
    "rtl/delay_lane.sv",
    "rtl/delay_stage.sv",
    "rtl/focal_law_mem.sv",
    "rtl/line_mac.sv",
    "rtl/line_former.sv",
    "rtl/thickness_tracker.sv",
    "rtl/output_packer.sv",
    "rtl/output_buffer.sv",
    "rtl/output_link.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/paut_core.sv",
    "rtl/paut_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "paut_tb",
    "files": [
      "tb/paut_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=saturation +case=saturation",
      "+test=partial +case=partial",
      "+test=idle +case=idle",
      "+test=laws +case=laws,lane_zones,lane_mbist",
      "+test=packets +case=packets,lane_packets,lane_stopped",
      "+test=delays +case=delays,lane_reads,lane_parity",
      "+test=link_phase +case=link_phase",
      "+test=reset +case=reset,lane_reset,default_window",
      "+test=drain +case=drain,lane_windows",
      "+test=jtag_mbist",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/paut_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/paut_chip.func.sdc"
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
