# SCRATCH ROUTING OF THE METAL ECO
# The scratch layout from scripts/eco2_scratch_def.py holds every wire above ECO_TOP_LAYER
# as special wiring, which the router neither moves nor routes again. The router routes
# the patch's nets on the layers up to ECO_TOP_LAYER, and may move the regular wiring
# there to make way.
proc mend_routing {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
source flow/libs.tcl
source flow/lefs.tcl
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set regular 0
set parts 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr regular
        if {[string match *_eco2_part* [$net getName]]} {
            incr parts
        }
    }
}
puts "eco2-route: $regular regular nets, $parts of them parts of released nets that reach above $::env(ECO_TOP_LAYER)"

set_routing_layers -signal Metal1-$::env(ECO_TOP_LAYER)
# The scratch layout counts held wiring as full blockage, so that a gcell edge or two may
# read over capacity where the detailed router still finds room.
global_route -congestion_report_file [file rootname $::env(OUT_DEF)].congestion.rpt -allow_congestion -verbose
detailed_route -output_drc [file rootname $::env(OUT_DEF)].drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1
mend_routing
write_def $::env(OUT_DEF)
