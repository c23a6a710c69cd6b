source flow/open.tcl

# ROUTING RESOURCES
# Metal2 and Metal3 carry most of the pin access, so the global router leaves them the
# most room for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer [lrange [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : "-"}
}] 0 end] {
    if {$layer ni {- Metal1 Metal2 Metal3}} {
        set_global_routing_layer_adjustment $layer 0.15
    }
}

# BLOCK INPUT ANTENNAS
# The partition's abstract has no antenna values, so a diode stands beside each of its
# inputs and beside each gate that it drives.
if {[llength $::env(BLOCKS)]} {
    source flow/block_antennas.tcl
}

# GLOBAL ROUTE
global_route -congestion_report_file [file rootname $::env(OUT_DB)].congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design_with_test_nets
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file [file rootname $::env(OUT_DB)].congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
foreach scene $corners_loaded {
    puts "timing at $scene"
    report_checks -path_delay max -scenes $scene -format end -digits 3
    report_checks -path_delay min -scenes $scene -format end -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area

write_db $::env(OUT_DB)
