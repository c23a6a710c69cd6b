lassign $argv reference_path trace_path

proc fail {text} {
    puts "trace: FAIL: $text"
    exit 1
}

proc read_trace {path} {
    if {![file readable $path]} {
        fail "trace $path cannot be read"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {![regexp {^# cycle (.*)$} [lindex $lines 0] -> names]} {
        fail "trace $path has no header"
    }
    if {![regexp {^# end after (\d+) cycles$} [lindex $lines end] -> count]} {
        fail "trace $path has no end line, so its run did not finish"
    }
    set rows [lrange $lines 1 end-1]
    if {[llength $rows] != $count || $count == 0} {
        fail "trace $path holds [llength $rows] cycles, its end line says $count"
    }
    list $names $rows
}

lassign [read_trace $reference_path] names reference
lassign [read_trace $trace_path] trace_names trace
if {$names ne $trace_names} {
    fail "the traces name different ports"
}

# COMPARE
set differing 0
set first ""
set length [expr {min([llength $reference], [llength $trace])}]
for {set index 0} {$index < $length} {incr index} {
    set expected [lindex $reference $index]
    set seen [lindex $trace $index]
    if {$expected eq $seen} {
        continue
    }
    incr differing
    if {$first eq ""} {
        set groups {}
        foreach name [concat cycle $names] a $expected b $seen {
            if {$a ne $b} {
                lappend groups "$name $a / $b"
            }
        }
        set first "cycle [lindex $expected 0]: [join $groups {, }]"
    }
}
set unknown 0
foreach row $trace {
    if {[regexp {[xXzZ]} $row]} {
        incr unknown
    }
}
puts "trace: [llength $reference] cycles in $reference_path, [llength $trace] in $trace_path"
puts "trace: $unknown cycles with an unknown port value in $trace_path"
if {$differing} {
    puts "trace: first difference at $first"
}
if {[llength $reference] != [llength $trace]} {
    fail "the runs took different numbers of cycles ([llength $reference] and [llength $trace])"
}
if {$differing} {
    fail "$differing of $length cycles differ"
}
puts "trace: PASS: $length cycles identical at every port"
