# BLOCK ANTENNAS
# A diode beside each input pin of a partition, and beside each gate input that a
# partition drives, covers the gate area that the abstract does not state.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master block_antenna_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(BLOCKS) [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    lassign [[$sink getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
global_connect
detailed_placement
puts "antennas: $diodes diodes at partition pins"
set_dont_touch [get_cells block_antenna_*]
