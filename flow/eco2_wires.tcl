# WIRES OF THE METAL ECO
# The wiring that the router made in the scratch layout goes into the connected database:
# each net that changed gets its wire anew, from the script that scripts/eco2_wires.py
# wrote. No cell and no other wire changes.
source flow/open.tcl
proc check_routed_wiring {report top_layer} {
    error "eco2-wires: the wiring cannot be checked without the layout tool's ECO hooks"
}
if {[info exists ::env(ECO_LAYOUT_HOOKS)]} {
    source $::env(ECO_LAYOUT_HOOKS)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc eco2_wire {name rule_name steps} {
    global block tech
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2-wires: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set rule NULL
    if {$rule_name ne ""} {
        set rule [$block findNonDefaultRule $rule_name]
        if {$rule eq "NULL"} {
            error "eco2-wires: no rule $rule_name"
        }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    # A step "rule" makes the next path take the non-default rule's width.
    set with_rule 0
    foreach step $steps {
        if {$step eq "rule"} {
            set with_rule 1
            continue
        }
        lassign $step kind layer_name x y
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco2-wires: no layer $layer_name"
        }
        if {$with_rule} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                error "eco2-wires: rule $rule_name has no $layer_name"
            }
            $encoder newPath $layer ROUTED $layer_rule
        } else {
            $encoder newPath $layer ROUTED
        }
        set with_rule 0
        $encoder addPoint $x $y
        switch $kind {
            path {
                $encoder addPoint [lindex $step 4] [lindex $step 5]
            }
            via {
                set via [$tech findVia [lindex $step 4]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia [lindex $step 4]]
                    if {$via eq "NULL"} {
                        error "eco2-wires: no via [lindex $step 4]"
                    }
                    $encoder addVia $via
                }
            }
            rect {
                $encoder addRect {*}[lrange $step 4 7]
            }
            default {
                error "eco2-wires: unknown step $step"
            }
        }
    }
    $encoder end
}

proc eco2_unwire {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco2-wires: no wire on $name to take away"
    }
    odb::dbWire_destroy [$net getWire]
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_WIRES)
if {[llength [$block getInsts]] != $cells_before} {
    error "eco2-wires: the cell count changed"
}
puts "eco2-wires: [dict get $eco2_counts new] new nets, [dict get $eco2_counts rerouted] released nets on the ECO's layers alone and [dict get $eco2_counts split] reaching above them with wiring changed"
check_antennas

# ROUTER CHECK
# A net that is open in the database would be extracted without some of its loads.
set counts [check_routed_wiring [file rootname $::env(OUT_DB)].drc.rpt $top_signal_layer]
puts "eco2-wires: router check: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
if {[dict exists $counts Open]} {
    error "eco2-wires: [dict get $counts Open] opens in the wiring as written back"
}
write_db $::env(OUT_DB)
