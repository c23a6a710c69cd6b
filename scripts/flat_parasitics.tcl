source flow/open.tcl
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
puts "flat-timing: parasitics of $::env(LEVEL) estimated from the placement"
