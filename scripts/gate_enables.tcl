# Setup slack at the enable of every clock gate of a routed level, on the parasitics of
# the final timing report of the same corner.
source flow/libs.tcl
read_db $::env(IN_DB)
source flow/$::env(LEVEL)/config.tcl
source flow/settings.tcl
if {![file readable $::env(SPEF)]} {
    puts "gate-enables: FAIL: no parasitics at $::env(SPEF)"
    exit 1
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENABLES
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
if {[llength $pins] == 0 || [llength $pins] != [llength $gates]} {
    puts "gate-enables: FAIL: [llength $gates] gates, [llength $pins] enable pins"
    exit 1
}
set handle [open $::env(OUT_REPORT) w]
foreach pin $pins {
    set slack [get_property $pin slack_max]
    puts $handle [format "%s\t%.3f" [get_full_name [get_property $pin instance]] $slack]
}
close $handle
puts "gate-enables: PASS: [llength $pins] gates at the $corner corner"
