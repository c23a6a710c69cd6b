array set option {-kit "" -libs {} -blocks {} -netlists {} -rtl ""}
array set option $argv
set failures 0
set label "kit-cells"

proc verdict {ok text} {
    global failures label
    if {$ok} {
        puts "$label: pass: $text"
    } else {
        puts "$label: FAIL: $text"
        incr failures
    }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# LIBRARY CELLS
if {$option(-netlists) ne ""} {
    set label "kit-cells $option(-kit)"
    set known [dict create]
    verdict [expr {[llength $option(-libs)] > 0}] "[llength $option(-libs)] libraries given"
    foreach lib $option(-libs) {
        if {![file readable $lib]} {
            verdict 0 "library $lib cannot be read"
            continue
        }
        set count 0
        foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $lib]] {
            dict set known $cell lib
            incr count
        }
        verdict [expr {$count > 0}] "$count cells in [file tail $lib]"
    }
    foreach block $option(-blocks) {
        dict set known $block block
    }

    # NETLISTS
    # Escaped names lose their backslash, so that a cell or net reads as its plain name.
    set keywords {input output inout wire reg assign module endmodule supply0 supply1 tri}
    foreach netlist $option(-netlists) {
        if {![file readable $netlist]} {
            verdict 0 "netlist $netlist cannot be read"
            continue
        }
        set text [read_text $netlist]
        regsub -all {/\*.*?\*/} $text {} text
        regsub -all {//[^\n]*} $text {} text
        regsub -all {\\(\S+)} $text {\1} text
        set modules [dict create]
        foreach {match name} [regexp -all -inline {(?:^|\n)\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text] {
            dict set modules $name 1
        }
        set instances 0
        set unknown [dict create]
        set logic {}
        foreach statement [split $text ";"] {
            set statement [string trim $statement]
            if {[regexp {^module\s} $statement]} {
                set statement [string trim [regsub {^module\s[^)]*\)} $statement {}]]
            }
            regsub {^endmodule\s*} $statement {} statement
            if {$statement eq ""} {
                continue
            }
            set first [lindex [regexp -inline {^[A-Za-z_$\\][A-Za-z0-9_$]*} $statement] 0]
            if {$first eq "assign"} {
                # Only a plain connection or a constant may stand on the right.
                if {![regexp {^assign\s+[^=]+=\s*([^\s&|^~?+*()<>!=-]+|\{[^&|^~?+*()<>!=-]*\})\s*$} $statement]} {
                    lappend logic $statement
                }
                continue
            }
            if {$first in $keywords || $first eq ""} {
                continue
            }
            if {![regexp {^(\S+)\s+(#\s*\(.*\)\s*)?(\S+)\s*\(} $statement -> master]} {
                verdict 0 "unparsed statement in [file tail $netlist]: [string range $statement 0 80]"
                continue
            }
            incr instances
            if {![dict exists $known $master] && ![dict exists $modules $master]} {
                dict incr unknown $master
            }
        }
        verdict [expr {$instances > 0}] "$instances instances in $netlist"
        set listed [lrange [lsort [dict keys $unknown]] 0 9]
        verdict [expr {[dict size $unknown] == 0}] \
            "no cell outside the kit's libraries and the blocks in $netlist ([dict size $unknown] unmapped: [join $listed])"
        verdict [expr {[llength $logic] == 0}] \
            "no logic in assign statements in $netlist ([llength $logic]: [string range [lindex $logic 0] 0 80])"
    }
}

# RTL
# A kit cell or memory may be named only inside rtl/kit/<kit>/, and only that kit's.
if {$option(-rtl) ne ""} {
    set label "kit-cells rtl"
    set prefixes {ihp {sg13g2_ RM_IHPSG13_} sky130 {sky130_}}
    set files [lsort [concat [glob -nocomplain -directory $option(-rtl) *.sv *.v] \
        [glob -nocomplain -directory $option(-rtl) */*.sv */*.v */*/*.sv */*/*.v]]]
    verdict [expr {[llength $files] > 0}] "[llength $files] RTL files under $option(-rtl)"
    foreach file $files {
        set kit ""
        regexp {/kit/([^/]+)/} $file -> kit
        set text [read_text $file]
        regsub -all {/\*.*?\*/} $text {} text
        regsub -all {//[^\n]*} $text {} text
        set found {}
        dict for {owner names} $prefixes {
            if {$owner eq $kit} {
                continue
            }
            foreach prefix $names {
                foreach match [regexp -all -inline "\\m${prefix}\[A-Za-z0-9_\]*" $text] {
                    lappend found $match
                }
            }
        }
        if {[llength $found]} {
            verdict 0 "$file names [lsort -unique $found]"
        }
    }
    verdict [expr {$failures == 0}] "no kit cell or memory named outside its kit folder"
}

if {$option(-netlists) eq "" && $option(-rtl) eq ""} {
    verdict 0 "nothing to check: give -netlists or -rtl"
}
if {$failures} {
    puts "$label: FAIL ($failures)"
    exit 1
}
puts "$label: PASS"
