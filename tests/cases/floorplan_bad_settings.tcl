# Partition settings with four faults that the floorplan check must report: signals
# routed up to TopMetal1, a starting utilization of 60%, a core other than the frozen
# one and three scan chains.
source flow/tga_port/config.tcl
set signal_layers Metal2-TopMetal1
set utilization 0.60
set core_size {1200.00 816.48}
set scan_chains 3
