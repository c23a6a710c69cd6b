rtl/tga_pkg.sv
rtl/tga_sync.sv
rtl/tga_reset_sync.sv
rtl/prbs31_word.sv
rtl/template_bank.sv
rtl/shaper.sv
rtl/tx_skid_buffer.sv
rtl/frame_gen.sv
rtl/rx_checker.sv
rtl/counter_rmw.sv
rtl/tga_port.sv
rtl/apb_bridge.sv
rtl/csr.sv
rtl/loss_divider.sv
rtl/threshold_product.sv
rtl/search_slice.sv
rtl/template_loader.sv
rtl/trial_ctrl.sv
rtl/trial_log.sv
rtl/tga_top.sv
