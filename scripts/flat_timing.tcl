set memories [concat $::env(PORT_MEMORIES) $::env(TOP_MEMORIES)]
set ::env(MEMORIES) $memories
set ::env(BLOCKS) ""
source flow/libs.tcl

# DESIGN
# The partition is linked from its netlist, never from its timing view, so no Liberty
# of the partition is read.
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design tga_top -no_black_boxes]} {
    puts "flat-timing: FAIL: a cell of the netlists has no timing view"
    exit 1
}
set copies [get_cells -filter "ref_name == tga_port" *]
if {[llength $copies] != 4} {
    puts "flat-timing: FAIL: [llength $copies] partition copies found, expected 4"
    exit 1
}

# CONSTRAINTS
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# A file written from another netlist than the one read is refused.
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(PORT_SPEF)
}
set messages [sta::redirect_string_end]
puts $messages
if {[regexp -nocase {has no node|not found|no net} $messages]} {
    puts "flat-timing: FAIL: the parasitics do not match the netlists"
    exit 1
}

# REPORTS
# Every driver with a load must have extracted parasitics. Drivers without one, such as
# memory outputs that the RTL leaves open, have no path to time and are only counted, as
# are the nets that the estimate before routing skips.
set status 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "flat-timing: FAIL: no parasitic annotation report"
    exit 1
}
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ partially} $line]} {
        break
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr listed
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        continue
    }
    sta::redirect_string_begin
    report_net [get_full_name $net]
    set connections [sta::redirect_string_end]
    if {![regexp {Number of loads: (\d+)} $connections -> loads] || $loads > 0} {
        lappend loaded $name
    }
}
if {$listed != $unannotated} {
    puts "flat-timing: FAIL: $listed of $unannotated drivers without parasitics were listed"
    exit 1
}
puts "flat-timing: note: $::env(MODE) $::env(CORNER): $unannotated drivers without parasitics,\
    [llength $loaded] of them with a load, $partial partly annotated"
if {$::env(PARASITICS) eq "extracted" && ([llength $loaded] > 0 || $partial > 0)} {
    puts "flat-timing: FAIL: $::env(MODE) $::env(CORNER): [llength $loaded] drivers with a load have no parasitics\
        and $partial are partly annotated, first [lrange $loaded 0 4]"
    set status 1
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
foreach {side slack tns} [list setup $setup $setup_tns hold $hold [sta::total_negative_slack_cmd min]] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "flat-timing: FAIL: $::env(MODE) $::env(CORNER) $side: no slack ($slack)"
        set status 1
        continue
    }
    set slack_ns [sta::time_sta_ui $slack]
    set tns_ns [sta::time_sta_ui $tns]
    set verdict [expr {$slack_ns >= 0 ? "pass" : "FAIL"}]
    puts [format "flat-timing: %s: %s %s %s WNS %.3f ns TNS %.3f ns (%s)" $verdict $::env(MODE) $::env(CORNER) \
        $side $slack_ns $tns_ns $::env(PARASITICS)]
    if {$slack_ns < 0} {
        set status 1
    }
}
exit $status
