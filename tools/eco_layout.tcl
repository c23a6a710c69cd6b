# ECO LAYOUT TOOL HOOKS
# Sourced by the metal ECO's wiring stage alone, so that the stages of the releases keep
# their inputs.

# The router's check of the wiring as it stands, which routes nothing, and its trace of
# the wiring. Returns the count of each kind of violation in the check's report, and the
# trace's fault count under "traced".
proc check_routed_wiring {report top_layer} {
    file delete $report
    detailed_route -check_only -output_drc $report -bottom_routing_layer Metal1 \
        -top_routing_layer $top_layer -verbose 1
    if {![file exists $report]} {
        error "check_routed_wiring: the router wrote no report $report"
    }
    set counts [dict create]
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^violation type: (\S.*)$} $line -> kind]} {
            dict incr counts $kind
        } elseif {[regexp {^violation type} $line]} {
            close $handle
            error "check_routed_wiring: unread line in $report: $line"
        }
    }
    close $handle
    dict set counts traced [check_wiring -verbose]
    return $counts
}
