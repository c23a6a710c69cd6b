source flow/open.tcl

# HOLD IN SHIFT
# Read with the shift constraints: the chains pass Q to SCD at the tester's clock, and
# the lockup latches and reset bypass are timed only here.
# The later repairs run in functional mode, where some of these paths are false or
# cross clocks, and would take the new buffers out again, so they are kept.
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "scan hold: $kept new cells kept"
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach scene $corners_loaded {
    puts "timing at $scene"
    report_checks -path_delay min -scenes $scene -format end -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $::env(OUT_DB)
