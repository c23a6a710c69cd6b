source flow/open.tcl

set block [ord::get_db_block]

# EXTRACTED WIRES
# The routes are extracted as the final timing extracts them, and the port budgets are
# read again behind the extraction.
set spef_file [file rootname $::env(OUT_DB)]_$corner.spef
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "before repair:"
report_worst_slack -min -digits 3
report_tns -min -digits 3

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Hold only, at the fast corner on extracted wires. The incremental route behind the
# repair on estimated wires moves clock wiring under the gates' own trees, which leaves
# a few register-to-register paths short by some tens of picoseconds.
remove_fillers
global_route -start_incremental
set moved_nets {}

# RESET SYNCHRONIZER CLOCK
# With test_mode at 1, rst_n reaches the core synchronizer's clear pins, budgeted from the
# mean clock arrival. The chip's flat timing takes that mean over the partitions' flops
# too, which left the synchronizer's removal check about 0.2 ns short of the top's own
# figure on an earlier build. The check is read here in the shift constraints, where it
# exists. Delay on rst_n cannot mend it: the same path asserts the core reset, which must
# reach every port within two clock edges at the slow corner, with about 0.3 ns to spare.
# So the synchronizer's two flops take their clock from higher up the tree, one buffer
# level at a time, until the check has 0.1 ns to spare over those 0.2 ns. pclk has no sinks
# in the partitions, so the APB synchronizer keeps its budget.
if {$::env(LEVEL) eq "tga_top"} {
    set removal_margin 0.3
    unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
    unset_path_exceptions -setup -from [get_ports {rst_n presetn}]
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set clears [get_pins -of_objects [get_cells u_core_reset.*] -filter "lib_pin_name == RESET_B"]
    set slack [tcl::mathfunc::min {*}[lmap pin $clears { get_property $pin slack_min }]]
    puts [format "route hold: u_core_reset removal slack in shift before %.3f ns" $slack]
    set clock_pins [lmap pin [get_pins -of_objects [get_cells u_core_reset.*] -filter "lib_pin_name == CLK"] {
        [$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK
    }]
    set levels 0
    set net [[lindex $clock_pins 0] getNet]
    while {$slack < $removal_margin && $levels < 6} {
        set parent NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set parent [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$parent eq "NULL"} {
            break
        }
        set net $parent
        incr levels

        # IHP's fanout limit of 8 holds on clock nets too, so a full net is passed over.
        if {[llength [$net getITerms]] - 1 + [llength $clock_pins] > 8} {
            continue
        }
        foreach iterm $clock_pins {
            dict set moved_nets [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
        dict set moved_nets [$net getName] $net
        set slack [tcl::mathfunc::min {*}[lmap pin $clears { get_property $pin slack_min }]]
    }
    puts [format "route hold: u_core_reset removal slack in shift after %.3f ns, clock %d buffer levels up on %s" \
        $slack $levels [[[lindex $clock_pins 0] getNet] getName]]
    if {$slack < $removal_margin} {
        puts "route hold: FAIL: the u_core_reset removal slack stays below $removal_margin ns"
        exit 1
    }

    # The scan chain through the synchronizer now launches earlier, so shift hold is
    # repaired before the functional constraints come back.
    repair_timing -hold -hold_margin 0.05
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
repair_timing -hold -hold_margin 0.05
detailed_placement
global_connect

# Nets of every cell that this round added, resized or moved are routed again.
set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
set touched [dict merge $touched $moved_nets]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "route hold: $changed cells added, resized or moved, [dict size $touched] nets routed again"

# DETAILED ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc [file rootname $::env(OUT_DB)].drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1
mend_routing
check_antennas

write_db $::env(OUT_DB)
