# KIT VIEWS
# The flow's platform copy of a view is taken where one exists, else the PDK's. Sign-off
# chooses the same way, but mends the platform copy of the 256x64 memory, which gives its
# read data's capacitance limit in farads in a library counted in pF. A grade build with
# GRADE_MEMORY_VIEWS=kit reads every memory's Liberty from the PDK.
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
# One corner a session (CORNER: slow, typ or fast), or several for repair (CORNERS).
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
proc read_corner {corner args} {
    global cell_corners memory_corners kit_refs
    read_liberty {*}$args [kit_view lib sg13g2_stdcell_[dict get $cell_corners $corner].lib]
    foreach memory $::env(MEMORIES) {
        set view ${memory}_[dict get $memory_corners $corner].lib
        if {[info exists ::env(GRADE)] && $::env(GRADE) ne "133" && [info exists ::env(GRADE_MEMORY_VIEWS)] && $::env(GRADE_MEMORY_VIEWS) eq "kit"} {
            read_liberty {*}$args $kit_refs/sg13g2_sram/lib/$view
        } else {
            read_liberty {*}$args [kit_view lib $view]
        }
    }
    foreach block $::env(BLOCKS) {
        read_liberty {*}$args $::env(BUILD)/$block/${block}_$corner.lib
    }
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        read_corner $corner -corner $corner
    }
    set corner [lindex $::env(CORNERS) 0]
    set corners_loaded $::env(CORNERS)
} else {
    read_corner $corner
    set corners_loaded [list $corner]
}
