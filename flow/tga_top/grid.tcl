source flow/open.tcl
source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, TOPMETAL1 AND TOPMETAL2
# Metal1 rails join vertical TopMetal1 straps by stacked vias. The TopMetal1 straps stop
# at the partitions, whose abstracts block that layer, so they cover the band and the
# buffer rows. Horizontal TopMetal2 straps cross the whole die and are the supply pins.
# The first pair lies over the buffer rows under the partitions, where it feeds the rail
# ends through the short TopMetal1 straps there. No TopMetal2 line is wider than 5 um,
# so the wide-line spacing rule never applies.
# The straps would otherwise run over the partitions, so each is covered by a TopMetal1
# blockage while the grid is built.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set covers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tga_port"} {
        set box [$inst getBBox]
        lappend covers [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9

# END COLUMNS
# One pair of TopMetal1 straps in each end column joins the pair over the buffer rows
# to the straps of the band.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set end_pitch [expr {[$core dx] / double($dbu) - 2 * 5.0 - 2 * 4.0 - 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $end_pitch -offset 5.0 -spacing 2.0 -number_of_straps 2
add_pdn_stripe -grid core -layer TopMetal2 -width 4.5 -pitch 60.0 -offset 4.0 -spacing 5.5
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 supply pins are joined from the TopMetal2 straps above.
define_pdn_grid -name partitions -macro -cells {tga_port} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# MEMORIES
# Metal5 straps cross the memories' Metal4 supply columns and join the TopMetal1 straps
# of the band above them.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 30.24 -offset 6.46 -spacing 9.14
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach cover $covers {
    odb::dbObstruction_destroy $cover
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
