# Functional constraints with 5 ns of setup uncertainty on the core clock, which no path
# of 7.5 ns can meet.
source constraints/tga_top.func.sdc
set_clock_uncertainty -setup 5.0 [get_clocks clk]
