source flow/open.tcl

# LEGAL PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
