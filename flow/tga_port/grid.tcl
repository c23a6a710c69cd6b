source flow/open.tcl

source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND PINS
# Metal1 rails join the vertical TopMetal1 straps, which are the partition's supply pins,
# by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# Horizontal Metal5 straps every eight rows, each centred on a rail of its own net, so
# that the stacked vias of the rails below never meet a strap of the other net. They are
# a grid of their own because the rails, parallel to them, would otherwise count as
# unconnected. Their TopVia1 cuts are kept to one row, which falls exactly on the cuts of
# the rail's via stack below: two rows stood 0.26 um from those, under the cut spacing.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 30.24 -offset 6.46 -spacing 9.14
add_pdn_connect -grid straps -layers {Metal5 TopMetal1} -max_rows 1

# MEMORY GRIDS
# The arrays bring their supplies up on Metal4 columns, which the Metal5 straps cross.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 30.24 -offset 6.46 -spacing 9.14
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
