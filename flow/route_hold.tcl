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
# At the top the chip's flat timing counts the reset pin's budget from the mean clock
# arrival over the partitions' flops too, which in shift mode leaves the core reset
# synchronizer's removal check about 0.2 ns short of what the top alone shows. Its clock
# pins get that much more hold uncertainty here, so the repair delays the reset to it.
if {$::env(LEVEL) eq "tga_top"} {
    set synchronizer_clocks [get_pins -of_objects [get_cells {u_core_reset.*}] -filter "lib_pin_name == CLK"]
    set_clock_uncertainty -hold 0.35 $synchronizer_clocks
    puts "route hold: [llength $synchronizer_clocks] reset synchronizer clock pins with 0.35 ns of hold uncertainty"
}
remove_fillers
global_route -start_incremental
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
