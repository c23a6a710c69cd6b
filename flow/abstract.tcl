source flow/open.tcl

# TIMING VIEW
# One corner is loaded in this session, so the view carries that corner's delays alone.
# The wires are extracted, and the constraints are read again behind the extraction so
# that the port budgets count from the extracted clock arrival.
if {[info exists ::env(OUT_LIB)]} {
    set spef_file [file rootname $::env(OUT_LIB)].spef
    source flow/extract.tcl
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(LEVEL)_$corner $::env(OUT_LIB)
}

# LAYOUT VIEW
# Every layer in use is blocked over the whole partition, so the top routes only in the
# channels and joins the supply pins from above.
if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
