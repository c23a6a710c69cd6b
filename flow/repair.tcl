source flow/open.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIE CELLS
# The port buffers may take tie nets too, so every load gets its own tie cell again.
repair_tie_fanout -separation 1.0 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 1.0 [get_lib_pins */sg13g2_tielo/L_LO]

# DESIGN RULES AND SETUP
# The clocks are still ideal, so setup is repaired against the placed wires only and
# hold waits for the clock tree.
estimate_parasitics -placement
repair_design_with_test_nets
repair_timing -setup -setup_margin 0.05

write_db $::env(OUT_DB)
