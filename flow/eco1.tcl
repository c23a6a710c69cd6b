source flow/open.tcl
source flow/scan_cells.tcl
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set tie_fanout 8

# RELEASED LAYOUT
# Every cell of the release keeps its place and size. Only the change's own cells move.
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_cells [dict size $released]

# ROOM
# Fill is taken out and placed again at the end. The released cells are locked around
# each legalization, so it moves nothing but the change's own cells.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr fill_removed
    }
}
remove_fillers
global_route -start_incremental

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# NETS OF THE RELEASE
# A cone input names the old netlist's driver, a register or memory pin, a port or a
# constant. Drivers that placement rebuilt are tried in turn.
set ties {}
proc resolve {reference} {
    global block db ties tie_fanout
    set kind [lindex $reference 0]
    switch $kind {
        net {
            set name [lindex $reference 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            lassign $reference kind inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco: $inst_name is not in the released top"
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block ${inst_name}_$pin]
            }
            return [$iterm getNet]
        }
        old {
            foreach candidate [lrange $reference 1 end] {
                lassign $candidate inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                    return [[$inst findITerm $pin] getNet]
                }
            }
            error "eco: no driver of [lrange $reference 1 end] is left in the released top"
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $reference 1]"
            }
            return [$bterm getNet]
        }
        const {
            set value [lindex $reference 1]
            set key [expr {$value ? "hi" : "lo"}]
            if {![dict exists $ties $key] || [sink_count [dict get $ties $key]] >= $tie_fanout} {
                set count [dict size $ties]
                set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
                set output [expr {$value ? "L_HI" : "L_LO"}]
                set tie [odb::dbInst_create $block [$db findMaster $master] eco1_tie_${key}_$count]
                set net [odb::dbNet_create $block eco1_tie_${key}_$count]
                [$tie findITerm $output] connect $net
                dict set ties $key $net
            }
            return [dict get $ties $key]
        }
    }
    error "eco: unknown reference $reference"
}

# CONE CELLS
# Gate and net names of the new synthesis clash with the release's, so every copied
# gate is renamed. Registers keep their RTL names.
set added_cells {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [resolve $reference]
    }
    lappend added_cells $inst
}

# NEW REGISTERS
# Each is the scan twin of the synthesized flop. Clock, reset and scan enable come from
# the trees once the flop is placed.
set added_registers {}
foreach register $eco_added_registers {
    lassign $register name master output connections
    # Brackets inside a register's name are escaped, as the release's own registers are,
    # so that the DEF and the netlist name the flop alike.
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [string map {[ \\[ ] \\]} $name]]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [resolve $reference]
    }
    [$inst findITerm Q] connect [resolve [list net $output]]
    lappend added_registers $inst
    lappend added_cells $inst
}

# CHANGED REGISTERS
set touched_nets {}
foreach register $eco_changed_registers {
    lassign $register name connections
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: changed register $name is not in the released top"
    }
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        lappend touched_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [resolve $reference]
    }
}

# REQUEST SYNCHRONIZER
# The release's shift-mode hold repair put a chain of delay cells ahead of the request
# synchronizer's first stage, whose D input the shift mode never captures. The chain is
# removed, and the ECO's shift constraints leave that input untimed.
set removed_cells {}
set meta [$block findInst {u_bridge.u_request_sync.meta$_DFF_PP0_}]
set data [$meta findITerm D]
set net [$data getNet]
while {1} {
    set driver [driver_of $net]
    set driver_inst [$driver getInst]
    if {![string match sg13g2_dlygate* [[$driver_inst getMaster] getName]] && ![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
        break
    }
    set net [[$driver_inst findITerm A] getNet]
    lappend touched_nets [$net getName]
    lappend removed_cells [$driver_inst getName]
    $driver_inst setDoNotTouch 0
    odb::dbInst_destroy $driver_inst
}
$data disconnect
$data connect $net
lappend touched_nets [$net getName]
puts "eco: request synchronizer now reads [$net getName] directly, [llength $removed_cells] delay cells removed"

# DEAD LOGIC
# Gates that only fed the changed registers' old inputs now drive nothing.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_*df* [$master getName]]} {
            continue
        }
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && [sink_count $net] > 0} {
                    incr used
                }
            }
        }
        if {$outputs > 0 && $used == 0} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend touched_nets [[$iterm getNet] getName]
                }
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
            lappend removed_cells [$inst getName]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            set swept 1
        }
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed_cells] cells removed: [join [lsort $removed_cells] { }]"

# START PLACES
# Each new cell starts at the mean of the placed cells on its nets, repeated so that
# cells joined only to other new cells follow them.
proc neighbours_mean {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            lassign [inst_center $other_inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3 4} {
    foreach inst $added_cells {
        set place [neighbours_mean $inst]
        if {[llength $place] == 2} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach tie [dict values $ties] {
    set inst [[driver_of $tie] getInst]
    set place [neighbours_mean $inst]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    lappend added_cells $inst
}

# Repair may shift a released cell off a sagging rail. It goes back to its place, and
# the change's cells are legalized around it.
proc restore_released {} {
    global block released
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $released $name] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [dict get $released $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setLocation $x $y
            $inst setOrient $orient
            incr restored
        }
    }
    puts "eco: $restored released cells put back in place"
}

proc lock_released {status} {
    global block released
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst isPlaced]} {
            $inst setPlacementStatus $status
        }
    }
}
lock_released LOCKED
detailed_placement
lock_released PLACED

# CLOCK, RESET AND SCAN ENABLE
# A new flop joins the nearest net of the tree that its release neighbours use, among
# those with fewer than eight sinks, so no tree buffer is added or moved.
proc tree_nets {root} {
    set parity [dict create [$root getName] 0]
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match sg13g2_buf_* $master]} {
                set output [$inst findITerm X]
                set flip 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [$inst findITerm Y]
                set flip 1
            } else {
                continue
            }
            set next [$output getNet]
            if {$next ne "NULL" && ![dict exists $parity [$next getName]]} {
                dict set parity [$next getName] [expr {[dict get $parity [$net getName]] ^ $flip}]
                lappend nets $next
                lappend queue $next
            }
        }
    }
    # Only nets of the root's own polarity
    return [lmap net $nets {expr {[dict get $parity [$net getName]] ? [continue] : $net}}]
}

proc nearest_net {inst nets limit} {
    lassign [inst_center $inst] x y
    set best NULL
    set best_distance 1e18
    foreach net $nets {
        if {[sink_count $net] >= $limit} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [inst_center [$driver getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no tree net with room for [$inst getName]"
    }
    return $best
}

# The reset tree is the one behind the synthesized reset of the new flops, and the
# clock and scan enable trees are those of the changed register block.
set sibling [$block findInst {u_csr.irq_status[0]$_DFF_PP0_}]
set clock_root [[$block findBTerm clk] getNet]
set enable_root [[$block findBTerm scan_en] getNet]
set reset_root [[[lindex $added_registers 0] findITerm RESET_B] getNet]
set leaf_nets {}
foreach net [tree_nets $clock_root] {
    if {[string match clknet_leaf_* [$net getName]]} {
        lappend leaf_nets $net
    }
}
set enable_nets [tree_nets $enable_root]
set reset_nets [tree_nets $reset_root]
puts "eco: [llength $leaf_nets] clock leaves, [llength $enable_nets] scan enable nets, [llength $reset_nets] reset nets"

set clock_sinks {}
foreach inst $added_registers {
    set leaf [nearest_net $inst $leaf_nets 8]
    [$inst findITerm CLK] connect $leaf
    lappend clock_sinks "[$inst getName] [$leaf getName]"
    set reset [$inst findITerm RESET_B]
    $reset disconnect
    $reset connect [nearest_net $inst $reset_nets 8]
    [$inst findITerm SCE] connect [nearest_net $inst $enable_nets 8]
}
puts "eco: clock sinks: [join $clock_sinks {, }]"

# SCAN CHAIN
# The new flops follow the register block's first status flop in its chain, in order of
# place, and hand on to that flop's old successor.
set head_output [[$sibling findITerm Q] getNet]
set successor NULL
foreach iterm [$head_output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set successor $iterm
    }
}
if {$successor eq "NULL"} {
    error "eco: [$sibling getName] has no successor in its chain"
}
set order {}
foreach inst $added_registers {
    lappend order [list [lindex [inst_center $inst] 0] [lindex [inst_center $inst] 1] $inst]
}
set chain {}
lassign [inst_center $sibling] x y
while {[llength $order]} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $order]} {incr index} {
        lassign [lindex $order $index] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    lassign [lindex $order $best] x y inst
    lappend chain $inst
    set order [lreplace $order $best $best]
}
set previous $head_output
foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
}
$successor disconnect
$successor connect $previous
puts "eco: chain after [$sibling getName]: [join [lmap inst $chain {$inst getName}] { }], then [[$successor getInst] getName]"
global_connect

# ROUTES OF THE CHANGE
# Every net that gained or lost a pin loses its old wiring and is routed again.
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}
lappend touched_nets [$head_output getName] [$previous getName]
set rerouted {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {![dict exists $rerouted $name]} {
        dict set rerouted $name 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental

# REPAIR
# Released cells keep their size. Repair may only add buffers on the change's nets and
# on those that it loaded, in both modes.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    set ours 0
    foreach iterm [$net getITerms] {
        if {![dict exists $released [[$iterm getInst] getName]]} {
            set ours 1
            break
        }
    }
    if {!$ours && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -global_routing
lock_released LOCKED
global_route -start_incremental
# Without margins, since the released paths already hold theirs on extracted wires and
# only misses that the change brings are mended. The change's long nets are repaired to
# 0.8 ns edges, because their extracted slew ran up to 0.3 ns over the estimate.
set_max_transition 0.8 [current_design]
repair_design_with_test_nets
set_max_transition 1.0 [current_design]
# Hold gets 0.1 ns in hand, since the extraction took up to 0.06 ns from the new scan
# links, whose flops sit on other clock leaves than their chain neighbours.
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 0.1
read_sdc $::env(SDC)
restore_released
detailed_placement
lock_released PLACED
global_connect
global_route -end_incremental
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 0
    }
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

# SUMMARY
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend added [$inst getName]
    }
}
set handle [open [file rootname $::env(OUT_DB)].added w]
puts $handle [join $added \n]
close $handle
set added [llength $added]
puts "eco: $start_cells cells at the start, $added added, [llength $removed_cells] removed, $fill_removed fill cells taken out and fill placed again"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(OUT_DB)
