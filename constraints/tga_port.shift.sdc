# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every flop takes its scan input and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The timing views leave the clock undriven, since their arcs would otherwise carry the
# driver's delay, which the top's tree replaces.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tvalid rx_tready}]
set_load 0.020 [get_ports {cnt_* port_idle scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN
set scan_budget 10.0
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# STREAMS
set stream_budget 3.5
set_input_delay {*}$outside -max $stream_budget [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid tx_tready}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid tx_tready}]
set_output_delay {*}$outside -max $stream_budget [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tvalid rx_tready}]
set_output_delay {*}$outside -min 0.0 [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tvalid rx_tready}]

# TRIAL CONTROL, CALENDAR, TEMPLATES AND COUNTERS
set channel_budget 2.5
set control_inputs [get_ports {trial_run trial_frame_bytes* cal_wr_* tpl_wr_* cnt_rd_en cnt_rd_clear cnt_rd_addr* rst_n}]
set_input_delay {*}$outside -max $channel_budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max $channel_budget [get_ports {cnt_rd_valid cnt_tx_data* cnt_rx_data* port_idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {cnt_rd_valid cnt_tx_data* cnt_rx_data* port_idle}]
