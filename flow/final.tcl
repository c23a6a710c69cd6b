source flow/open.tcl

# HAND-OFF
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
report_design_area
report_cell_usage
