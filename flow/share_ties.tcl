# SHARED TIE CELLS
# Placement has put a tie cell beside every load. Ties of one kind within the same
# 45 um bin are merged, eight loads at most, so their wires stay short and their slew
# low while the partition does not carry a tie for every flop without a reset.
set block [ord::get_db_block]
set bin [expr {round(45.0 * [$block getDbUnitsPerMicron])}]
set merged 0
foreach {master_name pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend groups [expr {$x / $bin}],[expr {$y / $bin}] $inst
    }
    dict for {key insts} $groups {
        set keeper_net ""
        set loads 0
        foreach inst $insts {
            set net [[$inst findITerm $pin] getNet]
            set sinks [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $pin]]
            if {$keeper_net eq "" || $loads + [llength $sinks] > 8} {
                set keeper_net $net
                set loads [llength $sinks]
                continue
            }
            foreach sink $sinks {
                $sink disconnect
                $sink connect $keeper_net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr loads [llength $sinks]
            incr merged
        }
    }
}
puts "ties: $merged tie cells merged into their neighbours"
