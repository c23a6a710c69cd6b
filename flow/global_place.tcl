source flow/open.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUT_DB)
write_verilog $::env(OUT_NETLIST)
