# The patch sits between registers of the core clock, with most of the period
# spent in the released logic around it.
create_clock -name clk -period 7.5
set_input_delay 1.0 -clock clk [all_inputs]
set_output_delay 1.0 -clock clk [all_outputs]
