source flow/open.tcl
set failures 0

# CONSTRAINTS
# Every endpoint and port must be timed. Names that match nothing are caught in the log
# of read_sdc above.
set report [file rootname $::env(IN_DB)].check_setup.rpt
check_setup -verbose > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
    puts $text
    puts "check: constraints leave paths or ports untimed"
    incr failures
} else {
    puts "check: constraints time every endpoint and port"
}

# MACROS
# Memories and blocks must be fixed inside the core, on the manufacturing grid, in R0 or
# MY so that their pins face south, and clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : "-"}
}] -]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: macro $name is not fixed"
        incr failures
    }
    if {[$macro getOrient] ni {R0 MY}} {
        puts "check: macro $name stands in [$macro getOrient]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro $name leaves the core"
        incr failures
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        puts "check: macro $name is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            puts "check: macro $name overlaps [$other getName]"
            incr failures
        }
    }
}
puts "check: [llength $macros] macros looked at"

# SUPPLIES
source flow/supplies.tcl
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
if {$floating} {
    puts "check: $floating supply pins unconnected"
    incr failures
}
# The cells are not legal yet, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "check: grid of $net: $message"
        incr failures
    } else {
        puts "check: grid of $net connected"
    }
}

if {$failures} {
    error "$failures checks failed"
}
