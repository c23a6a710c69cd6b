source flow/open.tcl

set block [ord::get_db_block]
set corner $::env(CORNER)

# CHANGE'S OWN CELLS
# Only the cells that the ECO added may be resized or buffered. Every other cell keeps
# its size and place.
set handle [open $::env(ADDED)]
set added {}
foreach name [split [read -nonewline $handle] \n] {
    dict set added $name 1
}
close $handle
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set held_nets 0
foreach net [$block getNets] {
    set ours 0
    foreach iterm [$net getITerms] {
        if {[dict exists $added [[$iterm getInst] getName]]} {
            set ours 1
            break
        }
    }
    if {!$ours && ![$net isSpecial]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "eco repair: [dict size $added] cells of the change, $held_nets other nets held"

# EXTRACTED WIRES
set spef_file [file rootname $::env(OUT_DB)]_$corner.spef
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "before repair at $corner:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# The margin covers the difference between this extraction and sign-off.
set eco_setup_margin 0.1
remove_fillers
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $added $name]} {
        lassign [dict get $before $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setLocation $x $y
            $inst setOrient $orient
            incr restored
        }
    }
}
puts "eco repair: $restored released cells put back in place"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
global_route -end_incremental
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# DETAILED ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc [file rootname $::env(OUT_DB)].drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1
mend_routing
check_antennas

# Cells that this round added join the change's list.
set handle [open [file rootname $::env(OUT_DB)].added w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added $name] || (![dict exists $before $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]])} {
        puts $handle $name
    }
}
close $handle

write_db $::env(OUT_DB)
