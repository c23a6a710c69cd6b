# DELAYS FOR SIMULATION
# One corner a session, on the routed netlists of both levels linked as one design, with
# every partition copy on its own extracted parasitics. Nets that cross a partition pin
# are then timed whole, and each copy gets its own delays.
set ::env(MEMORIES) [concat $::env(PORT_MEMORIES) $::env(TOP_MEMORIES)]
set ::env(BLOCKS) ""
source flow/libs.tcl

read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design tga_top -no_black_boxes]} {
    puts "sdf: FAIL: a cell of the netlists has no timing view"
    exit 1
}
set copies [get_cells -filter "ref_name == tga_port" *]
if {[llength $copies] != 4} {
    puts "sdf: FAIL: [llength $copies] partition copies found, expected 4"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(PORT_SPEF)
}
set messages [sta::redirect_string_end]
puts $messages
if {[regexp -nocase {has no node|not found|no net} $messages]} {
    puts "sdf: FAIL: the parasitics do not match the netlists"
    exit 1
}
report_parasitic_annotation

# CLOCK ARRIVAL
# The port constraints count from the mean clock arrival at the registers. A testbench
# that drives and samples the ports at its own clock edges must feed the chip its clocks
# that much earlier, so the mean is written beside the delays, for the side of the
# triplet that the corner simulates (late at slow and typ, early at fast).
set side [dict get {slow max typ max fast min} $corner]
set handle [open [file rootname $::env(OUT_SDF)].clocks w]
foreach clock {clk pclk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_${side}_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        puts "sdf: FAIL: no register clock pin of $clock has an arrival"
        exit 1
    }
    set mean [expr {$total / $count}]
    puts $handle [format "%s %.3f" $clock $mean]
    puts [format "sdf: %s %s mean arrival %.3f ns at %d register clock pins" $corner $clock $mean $count]
}
close $handle

# SDF
# Arcs that timing leaves out, such as the clear arcs from the reset pins, are given their
# delays as well, or the simulator would take them as zero.
write_sdf -digits 3 -compute_unused_arcs $::env(OUT_SDF)

# SYNCHRONIZERS
# The first flop of each crossing synchronizer samples the other clock's flop at any
# time, and both flops of a reset synchronizer are released by the pin at any time. Those
# checks are taken out of the file, so the simulator keeps the models' zero limits there,
# and every one must be found.
set dropped {}
foreach flop {u_bridge.u_acknowledge_sync.meta u_bridge.u_core_up_sync.meta u_bridge.u_irq_sync.meta
    u_bridge.u_request_sync.meta} {
    dict set dropped "$flop\$_DFF_PP0_" {^\s*\((SETUP|HOLD) \((posedge|negedge) D\)}
}
foreach flop {u_core_reset.meta u_core_reset.held u_apb_reset.meta u_apb_reset.held} {
    dict set dropped "$flop\$_DFF_PN0_" {^\s*\((RECOVERY|REMOVAL) \(posedge RESET_B\)}
}
set input [open $::env(OUT_SDF)]
set output [open $::env(OUT_SDF).next w]
set instance ""
set count 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*\(INSTANCE ([^)]*)\)} $line -> instance]} {
        set instance [string map {\\ {}} $instance]
    } elseif {[dict exists $dropped $instance] && [regexp [dict get $dropped $instance] $line]} {
        incr count
        continue
    }
    puts $output $line
}
close $input
close $output
if {$count != 4 * 4 + 4 * 2} {
    puts "sdf: FAIL: $count synchronizer checks taken out, expected 24"
    exit 1
}
file rename -force $::env(OUT_SDF).next $::env(OUT_SDF)
puts "sdf: $count synchronizer checks taken out"
