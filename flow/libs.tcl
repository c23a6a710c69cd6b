# KIT VIEWS
# The flow's platform copy of a view is taken where one exists, else the PDK's, which
# is also how sign-off chooses them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc kit_view {kind name} {
    global platform kit_refs
    if {[file exists $platform/$kind/$name]} {
        return $platform/$kind/$name
    }
    set library [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $kit_refs/$library/$kind/$name
}

# LIBERTY
# One corner a session: CORNER is slow, typ or fast.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty [kit_view lib sg13g2_stdcell_$cell_corner.lib]
foreach memory $::env(MEMORIES) {
    read_liberty [kit_view lib ${memory}_$memory_corner.lib]
}
foreach block $::env(BLOCKS) {
    read_liberty $::env(BUILD)/$block/${block}_$corner.lib
}
