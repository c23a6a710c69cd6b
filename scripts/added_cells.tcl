# Cells that placement and repair add to a level, counted by class against the synthesized
# netlist, and the nets whose buffer trees are largest. Run in the router's shell with
# IN_DB (a placed or routed database), REFERENCE (the synthesized netlist) and optionally
# BLOCKS, the hardened blocks placed in the level, and TOP_NETS, the number of nets and
# groups listed.
read_db $::env(IN_DB)
source flow/scan_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_nets [expr {[info exists ::env(TOP_NETS)] ? $::env(TOP_NETS) : 25}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]

# REFERENCE NETLIST
set channel [open $::env(REFERENCE)]
set reference [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> master name] ||
        [regexp {^\s+(\S+)\s+(\S+)\s*\(\s*\.} $line -> master name]} {
        if {$master in {module input output inout wire assign}} {
            continue
        }
        dict set reference [string map {\\ {}} $name] $master
    }
}
close $channel
if {[dict size $reference] == 0} {
    error "no instances read from $::env(REFERENCE)"
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_buffer {master_name} {
    regexp {^sg13g2_(buf|inv|dlygate)} $master_name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# ADDED, REMOVED AND RESIZED
# Fill, decap and antenna cells of a routed level are counted apart.
set added {}
set resized 0
set fill 0
set present [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^sg13g2_(fill|decap|antennanp)} $master]} {
        incr fill
        continue
    }
    set name [plain_name $inst]
    if {![dict exists $reference $name]} {
        lappend added $inst
        continue
    }
    dict set present $name 1
    set original [dict get $reference $name]
    if {[dict exists $scan_twins $original]} {
        set original [dict get $scan_twins $original]
    }
    if {$master ne $original} {
        incr resized
    }
}
set removed 0
foreach name [dict keys $reference] {
    if {![dict exists $present $name] && ![string match RM_* [dict get $reference $name]] &&
        [dict get $reference $name] ni $blocks} {
        incr removed
    }
}
set new_cell [dict create]
foreach inst $added {
    dict set new_cell $inst 1
}

# BUFFER TREES
# Each added buffer is traced back through other added buffers to the driver that
# synthesis made, a die pin or a partition pin. The tree below that root is then
# walked to its loads.
proc root_of {inst} {
    global new_cell roots
    if {[info exists roots($inst)]} {
        return $roots($inst)
    }
    set input [input_of $inst]
    set root [list net [[$input getNet] getName]]
    set driver [driver_of [$input getNet]]
    if {$driver ne ""} {
        set driver_inst [$driver getInst]
        if {[dict exists $new_cell $driver_inst] && [is_buffer [[$driver_inst getMaster] getName]]} {
            set root [root_of $driver_inst]
        } else {
            set root [list pin [plain_name $driver_inst]/[[$driver getMTerm] getName]]
        }
    } elseif {[llength [[$input getNet] getBTerms]]} {
        set root [list port [[lindex [[$input getNet] getBTerms] 0] getName]]
    }
    set roots($inst) $root
    return $root
}

proc tree_loads {net} {
    global new_cell
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName] [$bterm getBBox]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $new_cell $inst] && [is_buffer [[$inst getMaster] getName]]} {
            set output [output_of $inst]
            if {$output ne ""} {
                lappend loads {*}[tree_loads [$output getNet]]
            }
            continue
        }
        lappend loads [list pin [plain_name $inst]/[[$iterm getMTerm] getName] [$iterm getBBox] \
            [[$inst getMaster] isBlock]]
    }
    return $loads
}

set counts [dict create]
proc count {class} {
    global counts
    dict incr counts $class
}
# Ties are split by what they hold: flop pins, which share a tie, or memory and block
# pins, which the repair gives a tie each.
set tie_loads [dict create]
set tree [dict create]
foreach inst $added {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        set output [output_of $inst]
        set loads [expr {$output eq "" ? 0 : [llength [[$output getNet] getITerms]] - 1}]
        set class "ties on cell pins"
        if {$output ne ""} {
            foreach iterm [[$output getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set class "ties on memory and block pins"
                }
            }
        }
        count $class
        dict incr tie_loads $class $loads
        continue
    }
    if {[string match sg13g2_dllrq* $master]} {
        count "lockup latches"
        continue
    }
    if {![is_buffer $master] || [input_of $inst] eq "" || [output_of $inst] eq ""} {
        count "restructured logic"
        continue
    }
    set input_net [[input_of $inst] getNet]
    set output_net [[output_of $inst] getNet]
    if {[$output_net getSigType] eq "CLOCK"} {
        count "clock tree"
        continue
    }
    if {[llength [$input_net getBTerms]] || [llength [$output_net getBTerms]]} {
        count "port buffers"
        continue
    }
    dict lappend tree [root_of $inst] $inst
}

# Trees are classed by what they join: more than wide_fanout loads make a wide net (scan
# enable, resets), a pin of a hardened block at either end a net to the blocks, and a
# pin of the level a port net.
set wide_fanout 64
set net_rows {}
dict for {root insts} $tree {
    lassign $root kind name
    set partition_pins {}
    if {$kind eq "pin"} {
        set inst [$block findInst [lindex [split $name /] 0]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
        }
        if {$inst ne "NULL" && [[$inst getMaster] getName] in $blocks} {
            lappend partition_pins $name
        }
    }
    set first [lindex $insts 0]
    set start_net [[input_of $first] getNet]
    set driver [driver_of $start_net]
    while {$driver ne "" && [dict exists $new_cell [$driver getInst]] && [is_buffer [[[$driver getInst] getMaster] getName]]} {
        set start_net [[input_of [$driver getInst]] getNet]
        set driver [driver_of $start_net]
    }
    set xs {}
    set ys {}
    if {$driver ne ""} {
        set box [$driver getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set port_load 0
    foreach load [tree_loads $start_net] {
        lassign $load load_kind load_name box is_block
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
        if {$load_kind eq "port"} {
            set port_load 1
        } elseif {$is_block} {
            set load_inst [$block findInst [join [lrange [split $load_name /] 0 end-1] /]]
            if {$load_inst ne "NULL" && [[$load_inst getMaster] getName] in $blocks} {
                lappend partition_pins $load_name
            }
        }
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set label $name
    if {[llength $xs] > $wide_fanout} {
        set class "repair on wide fanout nets"
    } elseif {[llength $partition_pins]} {
        set class "repair on nets to blocks"
        if {$kind eq "net" || [regexp {^_[0-9]+_/} $name] || ![dict exists $reference [lindex [split $name /] 0]]} {
            set label [lindex [lsort $partition_pins] 0]
        }
    } elseif {$kind eq "port" || $port_load} {
        set class "repair on port nets"
    } else {
        set class "repair on own nets"
    }
    foreach inst $insts {
        count $class
    }
    lappend net_rows [list [llength $insts] $span $class $label [expr {[llength $xs] - 1}]]
}

# REPORT
set total [expr {[dict size $present] + [llength $added]}]
puts [format "added: %d cells against %d in the reference, %d added, %d removed, %d resized, %d fill and antenna cells apart" \
    $total [expr {$total - [llength $added] + $removed}] [llength $added] $removed $resized $fill]
foreach class {"port buffers" "ties on cell pins" "ties on memory and block pins" "lockup latches" \
    "clock tree" "repair on wide fanout nets" "repair on nets to blocks" "repair on port nets" \
    "repair on own nets" "restructured logic"} {
    set number [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    if {[dict exists $tie_loads $class]} {
        puts [format "added: %-34s %6d  holding %d pins" $class $number [dict get $tie_loads $class]]
    } else {
        puts [format "added: %-34s %6d" $class $number]
    }
}

# Nets are grouped by their name with bit indices removed, so a bus shows as one line.
set groups [dict create]
foreach row $net_rows {
    lassign $row buffers span class label
    regsub -all {\[[0-9]+\]} $label {[*]} group
    regsub -all {_[0-9]+_$} $group {_*_} group
    dict update groups $group entry {
        if {![info exists entry]} {
            set entry [list 0 0 0.0]
        }
        lassign $entry group_buffers group_nets group_span
        set entry [list [expr {$group_buffers + $buffers}] [expr {$group_nets + 1}] [expr {max($group_span, $span)}]]
    }
}
set group_rows {}
dict for {group entry} $groups {
    lappend group_rows [list $group {*}$entry]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $group_rows] 0 [expr {$top_nets - 1}]] {
    lassign $row group buffers nets span
    puts [format "group: %5d buffers on %4d nets, longest %6.0f um  %s" $buffers $nets $span $group]
}
foreach row [lrange [lsort -integer -decreasing -index 0 $net_rows] 0 [expr {$top_nets - 1}]] {
    lassign $row buffers span class label loads
    puts [format "net: %4d buffers over %6.0f um, %4d loads  %-34s %s" $buffers $span $loads $class $label]
}
