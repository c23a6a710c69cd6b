{
  "top": "tga_top",
  "files": [
    "build/tga_top-eco2/src/rtl/tga_pkg.sv",
    "build/tga_top-eco2/src/rtl/tga_sync.sv",
    "build/tga_top-eco2/src/rtl/tga_reset_sync.sv",
    "build/tga_top-eco2/src/rtl/prbs31_word.sv",
    "build/tga_top-eco2/src/rtl/template_bank.sv",
    "build/tga_top-eco2/src/rtl/shaper.sv",
    "build/tga_top-eco2/src/rtl/tx_skid_buffer.sv",
    "build/tga_top-eco2/src/rtl/frame_gen.sv",
    "build/tga_top-eco2/src/rtl/rx_checker.sv",
    "build/tga_top-eco2/src/rtl/counter_rmw.sv",
    "build/tga_top-eco2/src/rtl/tga_port.sv",
    "build/tga_top-eco2/src/rtl/apb_bridge.sv",
    "build/tga_top-eco2/src/rtl/csr.sv",
    "build/tga_top-eco2/src/rtl/loss_divider.sv",
    "build/tga_top-eco2/src/rtl/threshold_product.sv",
    "build/tga_top-eco2/src/rtl/search_slice.sv",
    "build/tga_top-eco2/src/rtl/template_loader.sv",
    "build/tga_top-eco2/src/rtl/trial_ctrl.sv",
    "build/tga_top-eco2/src/rtl/trial_log.sv",
    "build/tga_top-eco2/src/rtl/tga_top.sv",
    "build/tga_top-eco2/src/rtl/kit/ihp/tga_clock_gate.sv",
    "build/tga_top-eco2/src/rtl/kit/ihp/tga_ram_1p_256x16.sv",
    "build/tga_top-eco2/src/rtl/kit/ihp/tga_ram_1p_256x32.sv",
    "build/tga_top-eco2/src/rtl/kit/ihp/tga_ram_1p_256x64.sv",
    "build/tga_top-eco2/src/rtl/kit/ihp/tga_ram_2p_256x32.sv"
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
      "build/tga_top-eco2/src/tb/tga_frame.sv",
      "build/tga_top-eco2/src/tb/tga_trial.sv",
      "build/tga_top-eco2/src/tb/tga_model.sv",
      "build/tga_top-eco2/src/tb/apb_driver.sv",
      "build/tga_top-eco2/src/tb/mac_device.sv",
      "build/tga_top-eco2/src/tb/tga_tb.sv"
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
  "model": "build/tga_top-eco2/src/tb/tga_model.sv",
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
      "build/tga_top-eco2/src/constraints/tga_top.func.sdc"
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
