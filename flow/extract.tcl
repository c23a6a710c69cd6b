# EXTRACTION
# The kit's own rules, with the vias at the resistance of the kit's LEF. The slow corner
# takes 12% more capacitance and the fast one 12% less, as the rules' spread gives.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef_file
set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set handle [open $spef_file]
set text [read $handle]
close $handle
set handle [open $spef_file w]
puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $spread PF"]
close $handle
read_spef $spef_file
