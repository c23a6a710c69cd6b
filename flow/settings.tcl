# WIRES
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The platform gives every via 2 ohm, the kit's LEF 20 ohm for Via1 to Via4, which the
# extraction at sign-off uses.
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
set_routing_layers -signal $signal_layers

# DATA SLEW
# Repair keeps data edges under 1 ns, against the library's 2.5 ns: a weak cell at the end
# of a long wire is where the extracted delay runs furthest past the estimate.
set_max_transition 1.0 [current_design]

# CELLS
# Repair must never add clock gates, bus holders, diodes, fill or decap: gates come only
# from the RTL wrapper and the others from steps of their own.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# DESIGN REPAIR
# The constraints hold scan_en and test_mode constant in each mode, so the timer gives
# their nets no slew and their buffer trees would keep edges over the library's limit.
# Design repair runs with both free, and the constraints are read again behind it.
proc repair_design_with_test_nets {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    read_sdc $::env(SDC)
}
