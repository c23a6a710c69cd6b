# CLOCKS
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan multiplexers and the reset bypasses are held off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set stream_outputs [get_ports {tx*_tdata* tx*_tkeep* tx*_tlast tx*_tvalid rx*_tready}]
set stream_inputs [get_ports {rx*_tdata* rx*_tkeep* rx*_tlast rx*_tuser rx*_tvalid tx*_tready}]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 $stream_outputs
set_load 0.020 $apb_outputs
set_load 0.020 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# STREAMS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# SCAN
# The test pins are static here, but a chain output ends on a flop that toggles in this
# mode, so all are timed like the streams.
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# APB
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# Both resets are asynchronous at the pin and enter a two-flop synchronizer of their
# own domain. Their release is bounded at one core period and their hold is not timed.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Reset assertion is asynchronous, so hold is not timed from the reset pins.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# APB requests and acknowledges pass between pclk and clk through two-flop synchronizers
# while address and data are held stable. Each path is bounded at one core period so the
# held word settles before the request is seen, and hold is not timed across them.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledges and read data return to pclk under the same bound of one core period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so hold is not timed from pclk into clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold is not timed from clk into pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
