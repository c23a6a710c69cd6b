# The design under test takes the leading clocks of trace_sdf_tb
s/^\(\s*\.clk \+\)(clk),$/\1(trace_sdf_tb.chip_clk),/
s/^\(\s*\.pclk \+\)(pclk),$/\1(trace_sdf_tb.chip_pclk),/
