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
repair_timing -hold -hold_margin 0.05

# RESET REMOVAL IN SHIFT
# With test_mode at 1 the reset pins reach the synchronizers' clear pins, budgeted from the
# mean clock arrival. The chip's flat timing takes that mean over the partitions' flops
# too, which left the core synchronizer's removal check about 0.2 ns short of the top's own
# figure on an earlier build. The check is read here in the shift constraints, where it
# exists, and delay cells go on each synchronizer's reset net until it has the scan hold
# margin of 0.15 ns on top of those 0.2 ns.
if {$::env(LEVEL) eq "tga_top"} {
    set removal_margin 0.35
    unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
    unset_path_exceptions -setup -from [get_ports {rst_n presetn}]
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    foreach synchronizer {u_core_reset u_apb_reset} {
        set clears [get_pins -of_objects [get_cells "$synchronizer.*"] -filter "lib_pin_name == RESET_B"]
        set slack [tcl::mathfunc::min {*}[lmap pin $clears { get_property $pin slack_min }]]
        puts [format "route hold: %s removal slack in shift before %.3f ns" $synchronizer $slack]
        set added 0
        while {$slack < $removal_margin && $added < 8} {
            incr added
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clears -load_pins_on_diff_nets \
                -buffer_name ${synchronizer}_removal -net_name ${synchronizer}_removal
            set slack [tcl::mathfunc::min {*}[lmap pin $clears { get_property $pin slack_min }]]
        }
        puts [format "route hold: %s removal slack in shift after %.3f ns, %d delay cells" $synchronizer $slack $added]
        if {$slack < $removal_margin} {
            puts "route hold: FAIL: $synchronizer removal slack stays below $removal_margin ns"
            exit 1
        }
    }
}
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
