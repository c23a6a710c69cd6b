# CLOCK PORTS UNDRIVEN
# The view writer counts a clock port's driving cell into every arc, where the chip's own
# tree takes its place. The top's constraints drive all inputs, so while its views are
# written the driver is kept for the inputs that are not clock sources.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        lappend data_inputs [get_full_name $port]
    }
    set kept {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $data_inputs} {
            lappend kept $port
        }
    }
    if {[llength $kept] > 0} {
        set_driving_cell_on_ports {*}[lrange $args 0 end-1] $kept
    }
}

source flow/abstract.tcl
