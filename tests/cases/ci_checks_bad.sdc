# Partition constraints with two faults that the flow checks must report: a port name
# that matches nothing, and outputs left without a delay.
create_clock -name clk -period 7.5 [get_ports clk]
set_input_delay -clock clk 2.5 [get_ports {trial_run trial_frame_bytes* cal_wr_* tpl_wr_* cnt_rd_* rst_n}]
set_input_delay -clock clk 3.5 [get_ports {rx_* tx_tready scan_in* scan_en test_mode}]
set_input_delay -clock clk 2.5 [get_ports cal_write_enable]
