# LAYOUT TOOL HOOKS
# The flow's scripts keep to OpenROAD's commands. The few steps that only the layout
# tool's own commands serve are defined here and called by name from flow/.

# The tree builder spends skew on data paths unless it is bounded.
proc clock_tree_skew_options {limit} {
    return [list -max_skew $limit]
}

# Rings of wire that the router leaves are opened, and leftover markers mended. The
# wiring is then traced for opens, dead ends and rings.
proc mend_routing {} {
    finish_route
    check_wiring
}
