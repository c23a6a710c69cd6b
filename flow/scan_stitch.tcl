# SCAN CHAINS BY LOCATION
# The scan flops are split into scan_chains chains of equal length. Chain k covers the
# k-th stripe of the core from west to east, down its west half and up its east half in
# bands of eight rows, so the chains start and end near the scan pins on the north edge.
# Flops of pclk come first on a chain, behind a lockup latch, so no chain passes from
# clk to pclk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(8 * 3.78 * $dbu)}]

proc inst_x {inst} {
    lindex [$inst getLocation] 0
}

proc inst_y {inst} {
    lindex [$inst getLocation] 1
}

proc serpentine {insts upward} {
    global band
    set keyed {}
    foreach inst $insts {
        set row [expr {[inst_y $inst] / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set x [inst_x $inst]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc net_of {object} {
    global block
    set net [$object getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$object getName]_scan]
        $object connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [list [inst_x $inst] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

set slow_flops {}
if {[llength [get_clocks -quiet pclk]]} {
    set slow_flops [lmap cell [all_registers -clock [get_clocks pclk] -cells] {get_full_name $cell}]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 0] \
        [serpentine [lrange $stripe $half end] 1]]
    set early {}
    set late {}
    foreach inst $order {
        # The database escapes the brackets in a name, and the timer does not.
        if {[string map {\\ ""} [$inst getName]] in $slow_flops} {
            lappend early $inst
        } else {
            lappend late $inst
        }
    }

    # No chain may end on the first stage of a synchronizer, whose output would then
    # leave through the chain's end unmasked by the scan multiplexers. The last flop of
    # pclk feeds the lockup latch, so the same holds for it.
    if {[llength $early] && [llength $late] && [string match *.meta* [[lindex $early end] getName]]} {
        for {set index [expr {[llength $early] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *.meta* [[lindex $early $index] getName]]} {
                set early [concat [lreplace $early $index $index] [list [lindex $early $index]]]
                break
            }
        }
    }
    set order [concat $early $late]
    if {[string match *.meta* [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= [llength $early]} {incr index -1} {
            if {![string match *.meta* [[lindex $order $index] getName]]} {
                set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
                break
            }
        }
    }

    set previous [net_of [$block findBTerm "scan_in\[$chain\]"]]
    set count 0
    foreach inst $order {
        if {[llength $early] && $count == [llength $early]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$chain]
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[[lindex $early end] findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [[$block findBTerm test_mode] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
        }
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [net_of [$inst findITerm Q]]
        incr count
    }

    set tail $scan_tails($chain)
    if {[string first / $tail] >= 0} {
        lassign [split $tail /] tail_inst tail_pin
        set end [[$block findInst $tail_inst] findITerm $tail_pin]
    } else {
        set end [$block findBTerm $tail]
    }
    set stale [$end getNet]
    $end disconnect
    $end connect $previous
    while {$stale ne "NULL" && [llength [$stale getITerms]] == 1 && [llength [$stale getBTerms]] == 0} {
        set driver [[lindex [$stale getITerms] 0] getInst]
        if {![regexp {^sg13g2_(tie|buf|inv)} [[$driver getMaster] getName]]} {
            break
        }
        set input NULL
        if {[$driver findITerm A] ne "NULL"} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $stale
        set stale $input
    }
    puts "scan: chain $chain has $count flops, [llength $early] of them on pclk, and ends at $tail"
}
