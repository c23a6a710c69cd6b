# REPAIR ON EXTRACTED WIRES
# The estimates before routing read the long nets of the CSR read path light, so repair
# leaves weak inverters there that only extraction shows. GRADE_ROUTE_REPAIR_MARGIN
# raises the margin so that repair on extracted wires sizes them; the grade's make gives
# it 0.30 ns. Without it the release margin stands.
set extracted_setup_margin 0.05
if {[info exists ::env(GRADE_ROUTE_REPAIR_MARGIN)]} {
    set extracted_setup_margin $::env(GRADE_ROUTE_REPAIR_MARGIN)
}
