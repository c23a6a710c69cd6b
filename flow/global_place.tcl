source flow/open.tcl

# RESERVED ROWS
# Rows kept for port buffers are closed to the logic while it is spread, and opened again
# before the ports are buffered.
set reserved {}
if {[info exists reserved_rows]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set reserved [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
        [expr {[$core yMin] + round($reserved_rows * $dbu)}]]
}

# TIE CELLS
# Every load gets a tie cell of its own before placement, which would otherwise buffer
# shared tie nets. Those are constant, so no later step sees their slew.
repair_tie_fanout -separation 1.0 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 1.0 [get_lib_pins */sg13g2_tielo/L_LO]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

if {$reserved ne ""} {
    odb::dbBlockage_destroy $reserved
}

source flow/share_ties.tcl

# SCAN CHAINS
# The lockup latches are new cells and get their supplies here.
source flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUT_DB)
write_verilog $::env(OUT_NETLIST)
