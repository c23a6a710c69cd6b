# OPEN THE PREVIOUS STAGE
source flow/libs.tcl
read_db $::env(IN_DB)
source flow/$::env(LEVEL)/config.tcl
read_sdc $::env(SDC)
source flow/settings.tcl
