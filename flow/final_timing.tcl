# FINAL TIMING
# One corner and one mode a session, on extracted wires. The constraints are read after
# the extraction, so the port budgets count from the extracted clock arrival.
source flow/libs.tcl
read_db $::env(IN_DB)
source flow/$::env(LEVEL)/config.tcl
source flow/settings.tcl
set spef_file [file rootname $::env(OUT_REPORT)].spef
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set mode [lindex [split [file tail $::env(SDC)] .] 1]
set report $::env(OUT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

# TEST NETS
# Sign-off holds every net to the slew limit, also those that the mode holds constant.
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable test_slews {report_check_types -max_slew -violators}
read_sdc $::env(SDC)
set handle [open $report a]
puts $handle "slew with the test pins free:"
puts $handle $test_slews
close $handle
with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable setup_total {report_tns -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
with_output_to_variable hold_total {report_tns -min -digits 3}
set handle [open $report a]
puts $handle [format "final: %s %s setup %s (tns %s) hold %s (tns %s)" $mode $corner \
    [lindex $setup end] [lindex $setup_total end] [lindex $hold end] [lindex $hold_total end]]
close $handle
