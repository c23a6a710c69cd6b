{
  "top": "tga_port",
  "files": [
    "build/spares/src/rtl/tga_pkg.sv",
    "build/spares/src/rtl/tga_sync.sv",
    "build/spares/src/rtl/tga_reset_sync.sv",
    "build/spares/src/rtl/prbs31_word.sv",
    "build/spares/src/rtl/template_bank.sv",
    "build/spares/src/rtl/shaper.sv",
    "build/spares/src/rtl/tx_skid_buffer.sv",
    "build/spares/src/rtl/frame_gen.sv",
    "build/spares/src/rtl/rx_checker.sv",
    "build/spares/src/rtl/counter_rmw.sv",
    "build/spares/src/rtl/tga_port.sv",
    "build/spares/src/rtl/kit/ihp/tga_clock_gate.sv",
    "build/spares/src/rtl/kit/ihp/tga_ram_1p_256x16.sv",
    "build/spares/src/rtl/kit/ihp/tga_ram_1p_256x32.sv",
    "build/spares/src/rtl/kit/ihp/tga_ram_1p_256x64.sv",
    "build/spares/src/rtl/kit/ihp/tga_ram_2p_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tga_tb",
    "files": [
      "build/spares/src/rtl/apb_bridge.sv",
      "build/spares/src/rtl/csr.sv",
      "build/spares/src/rtl/loss_divider.sv",
      "build/spares/src/rtl/threshold_product.sv",
      "build/spares/src/rtl/search_slice.sv",
      "build/spares/src/rtl/template_loader.sv",
      "build/spares/src/rtl/trial_ctrl.sv",
      "build/spares/src/rtl/trial_log.sv",
      "build/spares/src/rtl/tga_top.sv",
      "build/spares/src/tb/tga_frame.sv",
      "build/spares/src/tb/tga_trial.sv",
      "build/spares/src/tb/tga_model.sv",
      "build/spares/src/tb/apb_driver.sv",
      "build/spares/src/tb/mac_device.sv",
      "build/spares/src/tb/tga_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=paced,prbs",
      "+test=one_stream,old_software",
      "+test=reset_trial",
      "+test=loss,all_ones",
      "+test=templates",
      "+test=resets",
      "+test=hold,verdicts",
      "+test=line_rate",
      "+test=short_trials",
      "+test=long_trial",
      "+test=runts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/spares/src/tb/tga_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tga_port/config.tcl",
    "sdc": [
      "build/spares/src/constraints/tga_port.func.sdc"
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
