source flow/open.tcl

# PARASITICS FROM PLACEMENT
estimate_parasitics -placement

# CLOCK ACTIVITY
set_cmd_units -time ns
foreach clock [all_clocks] {
    set density [expr {2.0 / [get_property $clock period]}]
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            set_power_activity -input_ports [get_ports [get_full_name $source]] -density $density -duty 0.5
        } else {
            set_power_activity -pins $source -density $density -duty 0.5
        }
    }
}

# WORKLOAD ACTIVITY
# The activity file sets flop outputs, clock gates and inputs. Pins it names must exist, so
# a netlist that drifted from the dump stops the run here.
source $::env(ACTIVITY)

# POWER BY GROUP
report_power -digits 4 > $::env(OUT_REPORT)

# POWER BY INSTANCE
set scene [sta::cmd_scene]
foreach instance [get_cells *] {
    set instance_power([get_full_name $instance]) [sta::instance_power $instance $scene]
}

# POWER BY UNIT
# Cells outside every RTL instance (clock tree, repair buffers, the level's own flops and the
# spares) are summed as the level.
if {[info exists ::env(OUT_INSTANCES)]} {
    set instances [open $::env(OUT_INSTANCES) w]
    puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}
set raw 0.0
set flop_internal 0.0
foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "level"}]
    set power $instance_power($name)
    if {![info exists unit_power($unit)]} {
        set unit_power($unit) 0.0
    }
    set unit_power($unit) [expr {$unit_power($unit) + [lindex $power 3]}]
    set raw [expr {$raw + [lindex $power 3]}]
    if {[get_property [get_lib_cells -of_objects $instance] is_sequential] && ![string match *lgcp* [get_property $instance ref_name]]} {
        set flop_internal [expr {$flop_internal + [lindex $power 0]}]
    }
    if {[info exists instances]} {
        puts $instances [join [list $name [get_property $instance ref_name] {*}$power] \t]
    }
}
if {[info exists instances]} {
    close $instances
}

set report [open $::env(OUT_REPORT) a]
puts $report ""
foreach unit [lsort [array names unit_power]] {
    puts $report [format "power_estimate: unit %-14s %8.3f mW" $unit [expr {1000.0 * $unit_power($unit)}]]
}
# Sign-off charges a flop's clock pin the sum of its rise and fall energies on every edge,
# about twice what the timer charges, so its basis adds the flops' internal power again.
# Clock gates are left out of that sum.
puts $report [format "power_estimate: flops_internal_mw %.3f" [expr {1000.0 * $flop_internal}]]
puts $report [format "power_estimate: signoff_basis_mw %.3f" [expr {1000.0 * ($raw + $flop_internal)}]]
puts $report [format "power_estimate: total_mw %.3f" [expr {1000.0 * $raw}]]
close $report
