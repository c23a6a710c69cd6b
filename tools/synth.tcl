# Environment from tools.mk: SYNTH_TOP, SYNTH_FILES, SYNTH_LIBS, SYNTH_MACRO_LIBS, SYNTH_LEFS,
# SYNTH_SDC, SYNTH_DONT_USE, SYNTH_BLACKBOXES, SYNTH_OUT, SYNTH_STAGES, THREADS
set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units, so the cells come first and the macros last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Without the LEF the estimate falls back on the wire load model of the library,
# which more than doubles the buffering of a block this size.
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# MAPPING
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_OUT)

# REPORTS
report_cell_usage -flat
report_wns
report_tns

set counts [dict create all 0 buffers 0 registers 0 macros 0]
set areas [dict create all 0.0 buffers 0.0 macros 0.0]
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    dict incr counts all
    dict set areas all [expr {[dict get $areas all] + $area}]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
        dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    }
}
set cells [expr {[dict get $counts all] - [dict get $counts macros]}]
set cell_area [expr {[dict get $areas all] - [dict get $areas macros]}]
puts [format "synth_cells %d" $cells]
puts [format "synth_cells_without_buffers %d" [expr {$cells - [dict get $counts buffers]}]]
puts [format "synth_cell_area_um2 %.1f" $cell_area]
puts [format "synth_cell_area_without_buffers_um2 %.1f" [expr {$cell_area - [dict get $areas buffers]}]]
puts [format "synth_macros %d" [dict get $counts macros]]
puts [format "synth_macro_area_um2 %.1f" [dict get $areas macros]]
