source flow/open.tcl

set block [ord::get_db_block]
source $::env(ECO_MAP)

# BASE LAYERS
# Every cell, fill included, with its master, place and orientation, to show at the end
# that only wiring changed.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# NETS
# Every net that a spare input takes is found before any pin moves, so that a pin's
# present net is the released one.
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: no pin $pin on $name"
    }
    return $iterm
}

set new_nets {}
proc target_net {spec} {
    global block new_nets
    lassign $spec kind target pin
    switch $kind {
        q - pin {
            set net [[find_iterm $target $pin] getNet]
        }
        qn {
            # The complement of a register's output, taken from an inverter that it drives.
            set net NULL
            foreach iterm [[[find_iterm $target Q] getNet] getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[string match sg13g2_inv_* [$master getName]] && [$iterm isInputSignal]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                    break
                }
            }
        }
        net {
            set net [$block findNet $target]
        }
        new {
            set net [$block findNet $target]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $target]
                lappend new_nets $net
            }
        }
    }
    if {$net eq "NULL"} {
        error "eco2: no net for $spec"
    }
    return $net
}

set plan {}
foreach entry $eco_spares {
    lassign $entry spare master pins
    set targets {}
    foreach {pin spec} $pins {
        if {[lindex $spec 0] eq "tie"} {
            set net [[find_iterm $spare $pin] getNet]
            if {$net eq "NULL" || ![string match spare_*_lo*_net [$net getName]]} {
                error "eco2: $spare/$pin should stay on a low tie"
            }
            continue
        }
        lappend targets $pin [target_net $spec]
    }
    lappend plan [list $spare $master $targets]
}

# RECONNECTION
# Register pins move to the patch's outputs, and each spare leaves its ties for the nets
# of its gate. A tie keeps the inputs that no gate uses.
set touched {}
set lost {}
set gained {}
foreach entry $eco_drives {
    lassign $entry name pin net_name
    set iterm [find_iterm $name $pin]
    dict set touched [[$iterm getNet] getName] 1
    dict lappend lost [[$iterm getNet] getName] [list $name $pin]
    $iterm disconnect
    $iterm connect [target_net [list new $net_name]]
    dict set touched $net_name 1
    dict lappend gained $net_name [list $name $pin]
}
set cut 0
foreach entry $plan {
    lassign $entry spare master targets
    set inst [find_inst $spare]
    if {[[$inst getMaster] getName] ne $master} {
        error "eco2: $spare is [[$inst getMaster] getName], not $master"
    }
    $inst setDoNotTouch 0
    foreach {pin net} $targets {
        set iterm [find_iterm $spare $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_* [$old getName]]} {
                error "eco2: $spare/$pin is on [$old getName], not on a tie or open"
            }
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
            dict set touched [$old getName] 1
            dict lappend lost [$old getName] [list $spare $pin]
            incr cut
        }
        $iterm connect $net
        dict set touched [$net getName] 1
        dict lappend gained [$net getName] [list $spare $pin]
    }
}
puts "eco2: [llength $plan] spares used, $cut tie connections cut, [llength $new_nets] new nets"

# FANOUT
# The library allows 8 inputs on a net; released nets that the patch also reads must keep
# to it.
set over 0
dict for {name _} $touched {
    set net [$block findNet $name]
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    if {$inputs > 8 && ![string match spare_*_lo*_net $name] && ![string match spare_*_hi_net $name]} {
        puts "eco2: net $name drives $inputs inputs, above the library's 8"
        incr over
    }
}
if {$over} {
    error "eco2: $over nets above the library's fanout"
}

# NETS THAT CHANGE
# The list of the nets that the patch makes, of the released nets that lose pins (a tie
# that a spare leaves, a register input that moves to the patch) and of those that gain
# pins, for the scratch layout in which they are routed (scripts/eco2_scratch_def.py).
set nets_file [open $::env(OUT_NETS) w]
puts $nets_file "# Written by flow/eco2.tcl: the nets that the ECO changes."
puts $nets_file "# route NET: new, routed in full; prune NET INST PIN ...: released, loses these pins; branch NET INST PIN ...: released, gains these pins"
set counts {route 0 prune 0 branch 0}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[lsearch -exact $new_nets $net] >= 0} {
        if {[$net getWire] ne "NULL"} {
            error "eco2: new net $name has wiring"
        }
        puts $nets_file "route $name"
        dict incr counts route
        continue
    }
    if {[$net getWire] eq "NULL"} {
        error "eco2: released net $name has no wiring"
    }
    if {[dict exists $lost $name]} {
        set words [list prune $name]
        foreach pin [dict get $lost $name] {
            lappend words {*}$pin
        }
        puts $nets_file [join $words " "]
        dict incr counts prune
    }
    if {[dict exists $gained $name]} {
        set words [list branch $name]
        foreach pin [dict get $gained $name] {
            lappend words {*}$pin
        }
        puts $nets_file [join $words " "]
        dict incr counts branch
    }
}
close $nets_file
puts "eco2: [dict get $counts route] new nets, [dict get $counts prune] released nets that lose pins, [dict get $counts branch] that gain pins"

# BASE LAYERS UNCHANGED
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed
    }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
    error "eco2: $changed cells added, moved or changed and [dict size $before] before against [llength [$block getInsts]] after"
}
puts "eco2: 0 cells added, moved or removed"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
