source flow/open.tcl

# TIMING VIEW
# One corner is loaded in this session, so the view carries that corner's delays alone.
estimate_parasitics -placement
if {[info exists ::env(OUT_LIB)]} {
    write_timing_model -library_name tga_port_$corner $::env(OUT_LIB)
}

# LAYOUT VIEW
# Every layer in use is blocked over the whole partition, so the top routes only in the
# channels and joins the supply pins from above.
if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
