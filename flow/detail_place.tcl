source flow/open.tcl

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
