set label "store-controls"
set ::env(MEMORIES) $::env(TOP_MEMORIES)
set ::env(BLOCKS) ""
source flow/libs.tcl

# DESIGN
# The partitions stay black boxes: the store is driven from the top's own logic.
read_verilog $::env(NETLIST)
link_design tga_top
set stores [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
if {[llength $stores] != 1} {
    puts "$label: FAIL: [llength $stores] template store macros found in $::env(NETLIST), expected 1"
    exit 1
}
set store [lindex $stores 0]

# CONTROL PINS
# The pins that choose what the macro writes or reads, and the data that it writes.
set controls {}
foreach pin [get_pins -of_objects $store] {
    if {[regexp {^A_(MEN|WEN|REN|BM|ADDR|DIN)(\[|$)} [get_property $pin lib_pin_name]]} {
        lappend controls $pin
    }
}
if {[llength $controls] != 1 + 1 + 1 + 64 + 8 + 64} {
    puts "$label: FAIL: [llength $controls] control and data pins found on [get_full_name $store], expected 139"
    exit 1
}

# FAN-IN
# Back from each pin through combinational cells to the registers, ports and constants
# that drive it. A register counts as reset asynchronously when its clear or preset pin
# is driven by anything but a tie cell.
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set seen {}
set registers {}
set queue $controls
set unknown 0
while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        puts "$label: FAIL: [get_full_name $pin] is connected to nothing"
        incr unknown
        continue
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers] && ![llength [get_ports -of_objects $net]]} {
        puts "$label: FAIL: nothing drives [get_full_name $net]"
        incr unknown
        continue
    }
    foreach driver $drivers {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set master [get_property $cell ref_name]
        if {$master in $tie_cells} {
            continue
        }
        set library_cell [get_lib_cells */$master]
        if {$library_cell eq ""} {
            puts "$label: FAIL: $name ($master) has no timing view"
            incr unknown
            continue
        }
        if {[get_property $library_cell is_sequential]} {
            lappend registers $cell
            continue
        }
        if {[get_property $library_cell is_macro] || [get_property $library_cell is_memory]} {
            continue
        }
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}

# REGISTERS
# The kit names every asynchronous clear and preset pin RESET_B or SET_B.
set cleared 0
foreach cell $registers {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set clears [get_pins -of_objects $cell -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]
    foreach clear $clears {
        set net [get_nets -of_objects $clear]
        set tied 0
        if {$net ne ""} {
            set drivers [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tiehi"} {
                set tied 1
            }
        }
        if {!$tied} {
            puts "$label: FAIL: $name ([get_property $clear lib_pin_name] on [expr {$net eq "" ? "nothing" : [get_full_name $net]}]) drives a control or data pin of the template store"
            incr cleared
        }
    }
}
puts "$label: [llength $controls] pins of [get_full_name $store], [llength $registers] registers in their fan-in, $cleared cleared or set asynchronously"
if {$cleared == 0 && $unknown == 0 && [llength $registers] > 0} {
    puts "$label: PASS: no register that a reset clears asynchronously drives the template store's enable, write, byte-mask, address or data pins ($::env(NETLIST))"
    exit 0
}
puts "$label: FAIL: $::env(NETLIST)"
exit 1
