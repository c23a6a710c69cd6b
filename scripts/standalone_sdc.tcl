# Run by make through the layout call, with LEVEL, MEMORIES, BLOCKS, CORNER, IN_DB, SPEF, SDC,
# LEVEL_BUILD and OUT_SDC in the environment.
proc fail {text} {
    puts "standalone-sdc: FAIL: $::env(LEVEL) [file tail $::env(OUT_SDC)]: $text"
    exit 1
}

# ROUTED LAYOUT
# The committed constraints are read as the flow's final timing reads them, behind the
# extracted wires, so the helper measures the same clock arrivals.
source flow/libs.tcl
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack of all paths and of the port paths, which the read-back meets again.
proc worst {kind args} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return none
    }
    format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc port_paths {} {
    format "from inputs %s %s, to outputs %s %s" \
        [worst max -from [all_inputs -no_clocks]] [worst min -from [all_inputs -no_clocks]] \
        [worst max -to [all_outputs]] [worst min -to [all_outputs]]
}
set mode [lindex [split [file tail $::env(SDC)] .] 1]
puts [format "standalone-sdc: %s %s %s with the helper: setup %s hold %s, %s" \
    $::env(LEVEL) $mode $corner [worst max] [worst min] [port_paths]]

# A port delay against the reference register shares the launching or capturing register's
# clock path, and gets credit for the common part. Written as a value it gets none, so the
# port paths are measured here without that credit too.
set ::sta_crpr_enabled 0
puts [format "standalone-sdc: %s %s %s without the common-path credit: %s" $::env(LEVEL) $mode $corner [port_paths]]
set ::sta_crpr_enabled 1

# COMMITTED TEXT
set handle [open $::env(SDC)]
set text [read $handle]
close $handle

# The clock driver is held off only while a timing view is written, so it stays here.
regsub {\n(#[^\n]*\n)*if \{!\[info exists ::env\(TIMING_VIEW\)\]\} \{\n([^\n]*\n)\}\n} $text "\n\\2" text

# CLOCK ARRIVALS
# Each clock that the helper measures gets the early and late rising arrival at the
# register that the helper takes as its reference, the one nearest the clock's mean.
set arrivals {}
foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    if {[dict exists $arrivals $clock]} {
        continue
    }
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
        fail "the helper gives no reference register for $clock ($words)"
    }
    set pin [lindex $words 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no arrival of $clock at [get_full_name $pin]"
    }
    dict set arrivals $clock [list [get_full_name $pin] $early $late]
}
if {![dict size $arrivals]} {
    fail "$::env(SDC) measures no clock arrival"
}

set block {}
lappend block "# CLOCK ARRIVALS"
lappend block "# Clocks run through the routed tree. The port budgets count from the rising arrival of each"
lappend block "# clock at the register nearest its mean arrival, measured at the $corner corner on the routed"
lappend block "# layout with its extracted wires (ns). An input delay adds the late arrival to its maximum"
lappend block "# and the early one to its minimum. An output delay takes the early arrival off its maximum"
lappend block "# and the late one off its minimum."
lappend block "set_propagated_clock \[all_clocks\]"
dict for {clock measured} $arrivals {
    lassign $measured pin early late
    lappend block "# $clock at $pin"
    lappend block [format "set %s_early_arrival %.3f" $clock $early]
    lappend block [format "set %s_late_arrival %.3f" $clock $late]
}

# DELAYS
# The helper's words in each port delay become the clock and a sum with the arrival.
set clock_of {}
set lines {}
foreach line [split [string trimright $text \n] \n] {
    if {$line eq "source /opt/signoff/sdc.tcl"} {
        lappend lines {*}$block
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set clock_of $name $clock
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command name side value rest]} {
        if {![dict exists $clock_of $name]} {
            fail "\$$name is not set from the helper before: $line"
        }
        set clock [dict get $clock_of $name]
        set sum [dict get {set_input_delay,max "+ $C_late_arrival" set_input_delay,min "+ $C_early_arrival"
            set_output_delay,max "- $C_early_arrival" set_output_delay,min "- $C_late_arrival"} $command,$side]
        lappend lines "$command -clock $clock -$side \[expr {$value [string map [list C $clock] $sum]}\] $rest"
    } else {
        lappend lines $line
    }
}
set output [join $lines \n]

# Nothing of the helper, the flow or its environment may be left.
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built ::env "\{*\}"} {
    if {[string first $word $output] >= 0} {
        fail "the written constraints still hold $word"
    }
}

set handle [open $::env(OUT_SDC) w]
puts $handle "# $::env(LEVEL) in the $mode mode at the $corner corner, for its routed netlist and parasitics. Written by"
puts $handle "# scripts/standalone_sdc.tcl from $::env(SDC) and the routed layout in $::env(LEVEL_BUILD)."
puts $handle ""
puts $handle $output
close $handle
dict for {clock measured} $arrivals {
    lassign $measured pin early late
    puts [format "standalone-sdc: %s %s %s: %s early %.3f late %.3f ns at %s" $::env(LEVEL) $mode $corner $clock $early $late $pin]
}
