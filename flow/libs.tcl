# LIBERTY
# One corner a session: CORNER is slow, typ or fast.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $::env(MEMORIES) {
    read_liberty $kit_refs/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
foreach block $::env(BLOCKS) {
    read_liberty $::env(BUILD)/$block/${block}_$corner.lib
}
