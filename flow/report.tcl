source flow/open.tcl

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_cell_usage

# HAND-OFF FOR EARLY CHECKS
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
