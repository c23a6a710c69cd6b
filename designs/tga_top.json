{
  "top": "tga_top",
  "files": [
    "rtl/tga_pkg.sv",
    "rtl/tga_sync.sv",
    "rtl/tga_reset_sync.sv",
    "rtl/prbs31_word.sv",
    "rtl/template_bank.sv",
    "rtl/shaper.sv",
    "rtl/tx_skid_buffer.sv",
    "rtl/frame_gen.sv",
    "rtl/rx_checker.sv",
    "rtl/counter_rmw.sv",
    "rtl/tga_port.sv",
    "rtl/apb_bridge.sv",
    "rtl/csr.sv",
    "rtl/loss_divider.sv",
    "rtl/threshold_product.sv",
    "rtl/search_slice.sv",
    "rtl/template_loader.sv",
    "rtl/trial_ctrl.sv",
    "rtl/trial_log.sv",
    "rtl/tga_top.sv",
    "rtl/kit/ihp/tga_clock_gate.sv",
    "rtl/kit/ihp/tga_ram_1p_256x16.sv",
    "rtl/kit/ihp/tga_ram_1p_256x32.sv",
    "rtl/kit/ihp/tga_ram_1p_256x64.sv",
    "rtl/kit/ihp/tga_ram_2p_256x32.sv"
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
      "tb/tga_frame.sv",
      "tb/tga_trial.sv",
      "tb/tga_model.sv",
      "tb/apb_driver.sv",
      "tb/mac_device.sv",
      "tb/tga_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced,prbs",
      "+test=one_stream",
      "+test=reset_trial",
      "+test=loss",
      "+test=templates",
      "+test=resets",
      "+test=hold",
      "+test=line_rate",
      "+test=short_trials",
      "+test=long_trial",
      "+test=runts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tga_model.sv",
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
      "constraints/tga_top.func.sdc"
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
