{
  "top": "tga_top",
  "files": [
    "build/lowpower/src/rtl/tga_pkg.sv",
    "build/lowpower/src/rtl/tga_sync.sv",
    "build/lowpower/src/rtl/tga_reset_sync.sv",
    "build/lowpower/src/rtl/prbs31_word.sv",
    "build/lowpower/src/rtl/template_bank.sv",
    "build/lowpower/src/rtl/shaper.sv",
    "build/lowpower/src/rtl/tx_skid_buffer.sv",
    "build/lowpower/src/rtl/frame_gen.sv",
    "build/lowpower/src/rtl/rx_checker.sv",
    "build/lowpower/src/rtl/counter_rmw.sv",
    "build/lowpower/src/rtl/tga_port.sv",
    "build/lowpower/src/rtl/apb_bridge.sv",
    "build/lowpower/src/rtl/csr.sv",
    "build/lowpower/src/rtl/loss_divider.sv",
    "build/lowpower/src/rtl/threshold_product.sv",
    "build/lowpower/src/rtl/search_slice.sv",
    "build/lowpower/src/rtl/template_loader.sv",
    "build/lowpower/src/rtl/trial_ctrl.sv",
    "build/lowpower/src/rtl/trial_log.sv",
    "build/lowpower/src/rtl/tga_top.sv",
    "build/lowpower/src/rtl/kit/ihp/tga_clock_gate.sv",
    "build/lowpower/src/rtl/kit/ihp/tga_ram_1p_256x16.sv",
    "build/lowpower/src/rtl/kit/ihp/tga_ram_1p_256x32.sv",
    "build/lowpower/src/rtl/kit/ihp/tga_ram_1p_256x64.sv",
    "build/lowpower/src/rtl/kit/ihp/tga_ram_2p_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tga_tb",
    "files": [
      "build/lowpower/src/tb/tga_frame.sv",
      "build/lowpower/src/tb/tga_trial.sv",
      "build/lowpower/src/tb/tga_model.sv",
      "build/lowpower/src/tb/apb_driver.sv",
      "build/lowpower/src/tb/mac_device.sv",
      "build/lowpower/src/tb/tga_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced,prbs",
      "+test=one_stream,old_software",
      "+test=reset_trial",
      "+test=loss,all_ones,verdict_pair",
      "+test=templates",
      "+test=resets",
      "+test=hold,verdicts",
      "+test=line_rate",
      "+test=short_trials",
      "+test=long_trial",
      "+test=runts,release_probe"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/lowpower/src/tb/tga_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tga_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tga_top/config.tcl",
    "sdc": [
      "build/lowpower/src/constraints/tga_top.func.sdc"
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
