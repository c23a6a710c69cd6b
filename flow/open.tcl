# TOOL HOOKS
# Steps that only the layout tool's own commands serve come from its hook file, and do
# nothing without it.
proc clock_tree_skew_options {limit} {
    return {}
}
proc mend_routing {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# OPEN THE PREVIOUS STAGE
source flow/libs.tcl
read_db $::env(IN_DB)
source flow/$::env(LEVEL)/config.tcl
# Behind the clock tree the port budgets count from the mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source flow/settings.tcl
