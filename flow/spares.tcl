source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# LISTS
# The cluster's cells, and the level's groups of clusters with the clock of their flop
# and the registers they gather at. A group without registers spreads over all the logic.
proc read_list {path} {
    set entries {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend entries $line
    }
    close $handle
    return $entries
}
set cluster_cells [read_list flow/spare_cluster.txt]
set groups [read_list flow/$::env(LEVEL)/spares.txt]

# PLACED LOGIC
# Standard cells as global placement left them, and their registers by name.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend logic [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$inst getName]]
}

# SPLIT
# Points are halved across their longer extent, in proportion to the clusters each half
# takes, until a part takes one. Each cluster goes to the point nearest its part's centre,
# so that it lands in logic and never inside a macro.
proc split_points {points count} {
    if {$count == 1 || [llength $points] <= 1} {
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set centre_x [expr {$sum_x / [llength $points]}]
        set centre_y [expr {$sum_y / [llength $points]}]
        set best ""
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        return [list $best]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_count [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
    concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_points [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# CLUSTER
# Cells side by side on two rows from the chosen point, which detailed placement then
# legalizes with the rest.
proc row_at {y} {
    global block
    set best ""
    foreach row [$block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {$best eq "" || abs($row_y - $y) < $best_distance} {
            set best $row
            set best_distance [expr {abs($row_y - $y)}]
        }
    }
    return $best
}

# A tie cell and its net take different names, which a netlist needs.
proc tie_net {name master_name pin x y} {
    global block db
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    $inst setOrient [[row_at $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

set report [open $::env(OUT_REPORT) w]
set placed_count 0
foreach entry $groups {
    set patterns [lassign $entry group clusters clock]
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} {
        error "spares: no clock net $clock for group $group"
    }
    if {[llength $patterns]} {
        set points {}
        foreach point $logic {
            foreach pattern $patterns {
                if {[string match $pattern [lindex $point 2]]} {
                    lappend points $point
                    break
                }
            }
        }
    } else {
        set points $logic
    }
    if {[llength $points] < $clusters} {
        error "spares: group $group has [llength $points] cells for $clusters clusters"
    }
    set index 0
    foreach point [split_points $points $clusters] {
        incr index
        set cluster $group$index
        lassign $point x y
        set row [row_at $y]
        set row_y [lindex [$row getOrigin] 1]
        set site [[$row getSite] getWidth]
        set height [[$row getSite] getHeight]
        set x [expr {($x / $site) * $site}]

        set spares {}
        foreach line $cluster_cells {
            lassign $line master_name count
            for {set copy 0} {$copy < $count} {incr copy} {
                lappend spares $master_name
            }
        }

        # Ties first, so that the cells can be joined to them.
        set low_inputs 0
        foreach master_name $spares {
            foreach mterm [[$db findMaster $master_name] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" \
                    && [$mterm getName] ni {CLK RESET_B}} {
                    incr low_inputs
                }
            }
        }
        set low_nets {}
        set tie_x $x
        for {set tie 0} {$tie < ($low_inputs + 7) / 8} {incr tie} {
            lappend low_nets [tie_net spare_${cluster}_lo$tie sg13g2_tielo L_LO $tie_x [expr {$row_y + $height}]]
            puts $report "tie $cluster spare_${cluster}_lo$tie sg13g2_tielo [expr {double($tie_x) / $dbu}] [expr {double($row_y + $height) / $dbu}]"
            incr tie_x [[$db findMaster sg13g2_tielo] getWidth]
        }
        set high_net [tie_net spare_${cluster}_hi sg13g2_tiehi L_HI $tie_x [expr {$row_y + $height}]]
        puts $report "tie $cluster spare_${cluster}_hi sg13g2_tiehi [expr {double($tie_x) / $dbu}] [expr {double($row_y + $height) / $dbu}]"
        incr tie_x [[$db findMaster sg13g2_tiehi] getWidth]

        # Spares, each input on a tie, the flop's clock on the group's clock.
        set low_loads 0
        set cell_x $x
        set cell_y $row_y
        set number 0
        foreach master_name $spares {
            set master [$db findMaster $master_name]
            set name spare_${cluster}_$number
            incr number
            set inst [odb::dbInst_create $block $master $name]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set iterm [$inst findITerm [$mterm getName]]
                switch [$mterm getName] {
                    CLK {
                        $iterm connect $clock_net
                    }
                    RESET_B {
                        $iterm connect $high_net
                    }
                    default {
                        $iterm connect [lindex $low_nets [expr {$low_loads / 8}]]
                        incr low_loads
                    }
                }
            }
            if {$cell_x + [$master getWidth] > $x + 60 * $site && $cell_y == $row_y} {
                set cell_x $tie_x
                set cell_y [expr {$row_y + $height}]
            }
            $inst setOrient [[row_at $cell_y] getOrient]
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED
            puts $report "spare $cluster $name $master_name [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}]"
            incr cell_x [$master getWidth]
            incr placed_count
        }

        # Nothing of the cluster may be resized, buffered or removed by a later stage.
        foreach inst [$block getInsts] {
            if {[string match spare_${cluster}_* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        foreach net [concat $low_nets [list $high_net]] {
            $net setDoNotTouch 1
        }
    }
}
close $report
global_connect
puts "spares: $placed_count spare cells placed"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUT_DB)
write_verilog $::env(OUT_NETLIST)
