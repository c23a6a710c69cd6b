# CLOCKS
# The tester drives both clocks in phase at 25 MHz, so they are timed together.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every flop takes its scan input and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set stream_outputs [get_ports {tx*_tdata* tx*_tkeep* tx*_tlast tx*_tvalid rx*_tready}]
set stream_inputs [get_ports {rx*_tdata* rx*_tkeep* rx*_tlast rx*_tuser rx*_tvalid tx*_tready}]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $stream_outputs
set_load 0.020 $apb_outputs
set_load 0.020 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# SCAN
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# STREAMS
set_input_delay {*}$outside -max 3.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# With test_mode at 1 the reset pins reach the flops directly, across the whole die and
# into the partitions. The tester drives them like the scan pins, so they are timed
# against the shift clocks with the same budget. A bound at the core period would hold
# a 40 ns mode to the 7.5 ns one, and flat timing shows the path at about 9.4 ns.
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 10.0 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]
