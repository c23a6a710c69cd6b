lassign $argv out_file top
set netlists [lrange $argv 2 end]
set chains 4

proc fail {text} {
    puts "scan-shift: FAIL: $text"
    exit 1
}

# NETLIST
proc add_pin {module instance pin net} {
    global loads pins
    set net [string trim $net]
    if {$net eq ""} {
        return
    }
    lappend loads($module,$net) [list $instance $pin]
    set pins($module,$instance,$pin) $net
}

# Per module: the pins on each net, and the connections of each instance.
proc read_netlists {paths} {
    global modules masters
    foreach path $paths {
        if {![file readable $path]} {
            fail "netlist $path cannot be read"
        }
        set channel [open $path]
        set text [read $channel]
        close $channel
        regsub -all {/\*.*?\*/} $text {} text
        regsub -all {//[^\n]*} $text {} text
        set module ""
        foreach statement [split $text ";"] {
            set statement [string trim [regsub -all {\s+} $statement { }]]
            if {[regexp {^(?:endmodule )?module (\S+?) ?\(} $statement -> name]} {
                set module $name
                dict set modules $module 0
                continue
            }
            if {$module eq "" || $statement eq "" || [regexp {^(endmodule|input|output|inout|wire|assign|supply)} $statement]} {
                continue
            }
            if {![regexp {^(\S+) (\S+(?: )?) ?\((.*)\)$} $statement -> master instance body]} {
                fail "unparsed statement in $path: [string range $statement 0 100]"
            }
            set instance [string trim $instance]
            # A bus pin may take a concatenation, most significant bit first.
            foreach {match pin connection} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
                if {[string index $connection 0] eq "\{"} {
                    set bits [lmap bit [split [string trim $connection "{}"] ","] {string trim $bit}]
                    set index [llength $bits]
                    foreach bit $bits {
                        incr index -1
                        add_pin $module $instance "$pin\[$index\]" $bit
                    }
                } else {
                    add_pin $module $instance $pin $connection
                }
            }
            set masters($module,$instance) $master
            dict incr modules $module
        }
    }
}

set modules [dict create]
array set loads {}
array set pins {}
array set masters {}
read_netlists $netlists
if {![dict exists $modules $top]} {
    fail "no module $top in $netlists"
}

# TRACE
# A breadth-first search from a net through buffers, inverters and lockup latches finds the
# next scan flop, a block's scan input, or the chain's output port.
proc pin_net {module instance pin} {
    global pins
    if {[info exists pins($module,$instance,$pin)]} {
        return $pins($module,$instance,$pin)
    }
    return ""
}

proc next_in_chain {module net chain} {
    global modules loads masters
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net invert
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        if {$net eq "scan_out\[$chain\]"} {
            return [list end "" $invert]
        }
        set net_loads {}
        if {[info exists loads($module,$net)]} {
            set net_loads $loads($module,$net)
        }
        foreach load $net_loads {
            lassign $load instance pin
            set master $masters($module,$instance)
            if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
                set q [pin_net $module $instance Q]
                if {$q ne ""} {
                    return [list flop $q $invert]
                }
                return [list flop [pin_net $module $instance Q_N] [expr {!$invert}]]
            }
            if {[dict exists $modules $master] && $pin eq "scan_in\[$chain\]"} {
                return [list block [list $master [pin_net $module $instance "scan_out\[$chain\]"]] $invert]
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
                lappend queue [list [pin_net $module $instance X] $invert]
            } elseif {[regexp {^sg13g2_inv} $master] && $pin eq "A"} {
                lappend queue [list [pin_net $module $instance Y] [expr {!$invert}]]
            } elseif {[regexp {^sg13g2_dl} $master] && $pin eq "D"} {
                lappend queue [list [pin_net $module $instance Q] $invert]
            }
        }
    }
    return [list broken "" $invert]
}

proc trace_chain {module chain} {
    global block_chains
    set net "scan_in\[$chain\]"
    set length 0
    set invert 0
    set steps 0
    while {$steps < 200000} {
        incr steps
        lassign [next_in_chain $module $net $chain] kind net step_invert
        set invert [expr {$invert ^ $step_invert}]
        switch $kind {
            flop {
                incr length
            }
            block {
                lassign [dict get $block_chains [lindex $net 0] $chain] block_length block_invert
                incr length $block_length
                set invert [expr {$invert ^ $block_invert}]
                set net [lindex $net 1]
            }
            end {
                return [list $length $invert]
            }
            default {
                fail "chain $chain of $module breaks after $length flops"
            }
        }
    }
    fail "chain $chain of $module does not end"
}

# CHAINS
# Blocks are traced first, so that a chain of the top can take their lengths.
set block_chains [dict create]
set order [lsort -command {apply {{a b} {expr {($a eq $::top) - ($b eq $::top)}}}} [dict keys $modules]]
set plusargs {}
foreach module $order {
    if {[dict get $modules $module] == 0} {
        continue
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [trace_chain $module $chain] length invert
        dict set block_chains $module $chain [list $length $invert]
        puts "scan-shift: $module chain $chain: $length flops[expr {$invert ? ", inverted" : ""}]"
        if {$module eq $top} {
            lappend plusargs "+length$chain=$length" "+invert$chain=$invert"
        }
    }
}
set channel [open $out_file w]
puts $channel [join $plusargs "\n"]
close $channel
