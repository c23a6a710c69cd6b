source flow/open.tcl
source flow/scan_cells.tcl

# SCAN FLOPS
# Each flop is rebuilt as its scan twin on the same nets, with the scan enable on SCE.
# Until the chains are stitched by placement, SCD reads the flop's own Q so that the
# placer sees no long nets. This runs before the power grid because the swap fails once
# the grid exists.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
    $twin setLocation {*}$location
    $twin setOrient $orient
    $twin setPlacementStatus $status
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    set output [$twin findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_scan_q]
    }
    [$twin findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

write_db $::env(OUT_DB)
