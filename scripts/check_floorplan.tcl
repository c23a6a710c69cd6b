# Holds a placed level and its flow settings to the floorplan and scan targets of the
# specification. Run by the router's shell with LEVEL, IN_DB, MEMORIES and BLOCKS set;
# SETTINGS may name another settings file.
source flow/libs.tcl
read_db $::env(IN_DB)
set settings flow/$::env(LEVEL)/config.tcl
if {[info exists ::env(SETTINGS)]} {
    set settings $::env(SETTINGS)
}
source $settings

# TARGETS
set targets {
    tga_port {utilization 0.52 aspect 2.0 top_layer Metal5 supply_layer TopMetal1 chains 4}
    tga_top {utilization 0.0 channel 30.0 top_layer TopMetal1 supply_layer TopMetal2 chains 4}
}
set target [dict get $targets $::env(LEVEL)]
set tolerance 0.06
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "floorplan: pass: $text"
    } else {
        puts "floorplan: FAIL: $text"
        incr failures
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# SETTINGS
verdict [expr {abs($utilization - [dict get $target utilization]) < 1e-6}] \
    "planned utilization $utilization in the settings, target [dict get $target utilization]"
verdict [expr {[lindex [split $signal_layers -] end] eq [dict get $target top_layer]}] \
    "signal layers $signal_layers end on [dict get $target top_layer]"
verdict [expr {$supply_pin_layer eq [dict get $target supply_layer]}] \
    "supply pins on $supply_pin_layer, target [dict get $target supply_layer]"
verdict [expr {$scan_chains == [dict get $target chains]}] \
    "$scan_chains scan chains in the settings, target [dict get $target chains]"

# OUTLINE
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {[dict exists $target aspect]} {
    verdict [expr {$aspect <= [dict get $target aspect]}] \
        [format "core %.1f x %.1f um, aspect %.2f, at most %.1f" $width $height $aspect [dict get $target aspect]]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$width * $height}]
if {[info exists core_size]} {
    lassign $core_size frozen_width frozen_height
    verdict [expr {abs($width - $frozen_width) < 1e-3 && abs($height - $frozen_height) < 1e-3}] \
        [format "core %.2f x %.2f um, frozen at %.2f x %.2f" $width $height $frozen_width $frozen_height]
}

# A database from before placement gives the starting utilization of the frozen core,
# and the placed one what repair and the tree added.
if {[dict get $target utilization] > 0} {
    set used [expr {($cell_area + $macro_area) / $core_area}]
    if {[info exists ::env(START)]} {
        verdict [expr {abs($used - $utilization) <= $tolerance}] \
            [format "starting utilization %.3f within %.2f of %.2f" $used $tolerance $utilization]
        if {$failures} {
            error "floorplan: $failures checks failed"
        }
        exit
    }
    verdict [expr {abs($used - $utilization) <= $tolerance}] \
        [format "placed utilization %.3f within %.2f of %.2f" $used $tolerance $utilization]
}

# MACROS
# Orientation R0 or MY, memory pins on the south edge of the outline, and no cell inside
# the halo.
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    verdict [expr {[$macro getOrient] in {R0 MY}}] "$name stands in [$macro getOrient]"
    if {![string match RM_* [[$macro getMaster] getName]]} {
        continue
    }
    set pin_y {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend pin_y $y
            }
        }
    }
    if {[llength $pin_y]} {
        set highest [tcl::mathfunc::max {*}$pin_y]
        verdict [expr {$highest < [$box yMin] + [$box dy] / 4}] "$name has its pins on the south edge"
    }
    set intruders 0
    set halo [expr {round($macro_halo * $dbu) - 1}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] "$name keeps a $macro_halo um halo clear ($intruders cells inside)"
}

# CHANNELS
# Partitions stand in a row on the south edge with plain channels between them.
if {[dict exists $target channel]} {
    set row {}
    foreach macro $macros {
        if {![string match RM_* [[$macro getMaster] getName]]} {
            lappend row [list [[$macro getBBox] xMin] $macro]
        }
    }
    set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
    for {set index 1} {$index < [llength $row]} {incr index} {
        set west [[lindex $row [expr {$index - 1}]] getBBox]
        set east [[lindex $row $index] getBBox]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        verdict [expr {$channel <= [dict get $target channel] && [$east yMin] == [$west yMin]}] \
            [format "channel of %.1f um west of %s, at most %.0f" $channel [[lindex $row $index] getName] [dict get $target channel]]
    }
}

# PINS
# Stream pins on the south edge in bit order, transmit west of receive; all others north.
proc pin_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set south_limit [expr {[$die yMin] + [$die dy] / 100}]
set north_limit [expr {[$die yMax] - [$die dy] / 100}]
set stream_groups {}
if {$::env(LEVEL) eq "tga_port"} {
    lappend stream_groups {tx_ {}} {rx_ {}}
} else {
    for {set index 0} {$index < 4} {incr index} {
        lappend stream_groups [list tx$index _] [list rx$index _]
    }
}
set stream_names {}
set previous_end -1
foreach group $stream_groups {
    lassign $group prefix suffix
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "${prefix}${suffix}tdata\[$bit\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend names "${prefix}${suffix}tkeep\[$bit\]"
    }
    lappend names ${prefix}${suffix}tlast
    if {[string match rx* $prefix]} {
        lappend names ${prefix}${suffix}tuser
    }
    lappend names ${prefix}${suffix}tvalid ${prefix}${suffix}tready
    set names [lmap name $names {string map {__ _} $name}]
    set ordered 1
    set south 1
    set last -1
    foreach name $names {
        lassign [pin_center $name] x y
        if {$y > $south_limit} {
            set south 0
        }
        if {$x <= $last} {
            set ordered 0
        }
        set last $x
    }
    set first [lindex [pin_center [lindex $names 0]] 0]
    verdict [expr {$south && $ordered && $first > $previous_end}] \
        "[string trimright $prefix _] stream pins on the south edge in order, after the group to the west"
    set previous_end $last
    set stream_names [concat $stream_names $names]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $stream_names} {
        continue
    }
    lassign [pin_center [$bterm getName]] x y
    if {$y < $north_limit} {
        lappend misplaced [$bterm getName]
    }
}
verdict [expr {[llength $misplaced] == 0}] "all other pins on the north edge ([lrange $misplaced 0 4])"

# LAYERS
set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne [dict get $target supply_layer]} {
                    lappend high [$bterm getName]
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $high] == 0}] "signal pins up to [dict get $target top_layer], supply pins on [dict get $target supply_layer] ([lrange $high 0 4])"

# SCAN CHAINS
# Each chain is traced from scan_in[k] through buffers, scan flops and lockup latches to
# scan_out[k].
# A breadth-first search from a net through buffers and inverters finds the next scan input, the
# chain's output port, or a block's scan input, whose output it continues from.
proc next_in_chain {net chain} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach out [$net getBTerms] {
            if {[$out getName] eq "scan_out\[$chain\]"} {
                return [list end NULL]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list flop [[$inst findITerm Q] getNet]]
            }
            if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
                return [list block [[$inst findITerm "scan_out\[$chain\]"] getNet]]
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate|dllrq)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [list broken NULL]
}
set total 0
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
        incr steps
        lassign [next_in_chain $net $chain] kind net
        if {$kind eq "flop"} {
            incr length
        } elseif {$kind eq "end"} {
            set ended 1
        }
    }
verdict $ended "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops of this level"
    lappend lengths $length
    incr total $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}
verdict [expr {$total == $flops}] "chains hold $total of $flops scan flops"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1 + $flops / 100}] "chains balanced within $spread flops ($lengths)"
}

if {$failures} {
    error "floorplan: $failures checks failed"
}
puts "floorplan: all checks passed"
