# LAYOUT PICTURE
# The router's database cannot be opened here, so the picture is drawn from the DEF.
source flow/libs.tcl
source flow/lefs.tcl
read_def $::env(IN_DEF)
save_image -width 700 $::env(OUT_IMAGE)
