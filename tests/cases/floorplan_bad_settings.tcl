# Partition settings with three faults that the floorplan check must report: signals
# routed up to TopMetal1, a starting utilization of 60% and three scan chains.
source flow/tga_port/config.tcl
set signal_layers Metal2-TopMetal1
set utilization 0.60
set scan_chains 3
