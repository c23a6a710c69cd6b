source flow/open.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# DESIGN RULES AND SETUP
# The clocks are still ideal, so setup is repaired against the placed wires only and
# hold waits for the clock tree.
estimate_parasitics -placement
repair_design_with_test_nets
repair_timing -setup -setup_margin 0.05

write_db $::env(OUT_DB)
