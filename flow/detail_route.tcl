source flow/open.tcl

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) next to some cells.
# Fill placed ahead of the router stays clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [file rootname $::env(OUT_DB)].drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1
mend_routing
check_antennas

write_db $::env(OUT_DB)
