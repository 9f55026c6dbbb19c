# Cell tables of the slow corner for the spare reach and the dry runs

proc read_text {path} {
    if {![file readable $path]} {
        fail "can't read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set liberty [read_text $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]

proc cell_text {cell} {
    global liberty
    set start [string first "cell (\"$cell\")" $liberty]
    if {$start < 0} {
        fail "no cell $cell in the ss Liberty"
    }
    set end [string first "cell (\"" $liberty [expr {$start + 10}]]
    string range $liberty $start [expr {$end < 0 ? "end" : $end - 1}]
}

proc pin_text {cell pin} {
    set text [cell_text $cell]
    set start [string first "pin (\"$pin\")" $text]
    if {$start < 0} {
        fail "no pin $pin in $cell"
    }
    set end [string first "pin (\"" $text [expr {$start + 5}]]
    string range $text $start [expr {$end < 0 ? "end" : $end - 1}]
}

proc numbers {text} {
    lmap value [split [string map {\" {} \\ {} \n {}} $text] ,] {string trim $value}
}

# Delay and transition tables of the arc from an input to an output:
# {INDEX_1 INDEX_2 VALUES}, indexed by input transition and output load
proc arc_tables {cell from to} {
    set text [pin_text $cell $to]
    set arc ""
    foreach start [lmap found [regexp -all -indices -inline {timing \(\) \{} $text] {lindex $found 0}] {
        set end [string first "timing () \{" $text [expr {$start + 10}]]
        set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
        if {[regexp "related_pin : \"$from\"" $group] && [regexp {cell_rise} $group]} {
            set arc $group
            break
        }
    }
    if {$arc eq ""} {
        fail "no arc from $from to $to in $cell"
    }
    set tables [dict create]
    foreach kind {cell_rise cell_fall rise_transition fall_transition} {
        if {![regexp "$kind \\(\"\[^\"\]+\"\\) \\\{\\s*index_1\\((\[^)\]+)\\);\\s*index_2\\((\[^)\]+)\\);\\s*values\\((\[^)\]+)\\);" \
            $arc -> first second values]} {
            fail "no $kind table from $from to $to in $cell"
        }
        dict set tables $kind [list [numbers $first] [numbers $second] [numbers $values]]
    }
    return $tables
}

proc pin_capacitance {cell pin} {
    if {![regexp {\s+capacitance : ([0-9.]+);} [pin_text $cell $pin] -> value]} {
        fail "no capacitance of $cell/$pin"
    }
    return $value
}

proc max_capacitance {cell pin} {
    if {![regexp {max_capacitance : ([0-9.]+);} [pin_text $cell $pin] -> value]} {
        fail "no max_capacitance of $cell/$pin"
    }
    return $value
}

# Linear between the table's points, and beyond its ends along its last step
proc bracket {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last} {incr index} {
        if {$value <= [lindex $axis [expr {$index + 1}]]} break
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    list $index [expr {($value - $low) / ($high - $low)}]
}

proc lookup {table slew load} {
    lassign $table first second values
    lassign [bracket $first $slew] row row_part
    lassign [bracket $second $load] column column_part
    set width [llength $second]
    set corner {}
    foreach step_row {0 1} {
        foreach step_column {0 1} {
            lappend corner [lindex $values [expr {($row + $step_row) * $width + $column + $step_column}]]
        }
    }
    lassign $corner low_low low_high high_low high_high
    set low [expr {$low_low + ($low_high - $low_low) * $column_part}]
    set high [expr {$high_low + ($high_high - $high_low) * $column_part}]
    expr {$low + ($high - $low) * $row_part}
}

# A stage: the worse edge's delay and transition at a slew and load
proc stage {tables slew load} {
    set delay [expr {max([lookup [dict get $tables cell_rise] $slew $load], [lookup [dict get $tables cell_fall] $slew $load])}]
    set transition [expr {max([lookup [dict get $tables rise_transition] $slew $load], [lookup [dict get $tables fall_transition] $slew $load])}]
    list $delay $transition
}

# A driver with its present load and d um of wire to one more input at
# the far end: the transition there, the load on the driver and the
# driver's delay. The wire is an RC line. Its Elmore delay widens the
# driver's transition by a factor of ln 9 for 10 to 90%.
proc far_end {arc input_slew present far_pin wire_r wire_c distance} {
    set wire_cap [expr {$wire_c * $distance}]
    set load [expr {$present + $wire_cap + $far_pin}]
    lassign [stage $arc $input_slew $load] delay slew
    set elmore [expr {$wire_r * $distance * ($wire_cap / 2 + $far_pin)}]
    set far_slew [expr {sqrt($slew * $slew + pow(log(9) * $elmore, 2))}]
    list $far_slew $load $delay [expr {$delay + $elmore}]
}

# Unbuffered reach of a driver: the longest wire, in steps of 10 um, that
# keeps the far end within the slew limit and the driver within its
# capacitance limit. Returns {BY_SLEW BY_CAPACITANCE}.
proc unbuffered_reach {arc input_slew present far_pin cap_max wire_r wire_c slew_max} {
    set by_slew ""
    set by_cap ""
    for {set distance 0} {$distance <= 5000} {incr distance 10} {
        lassign [far_end $arc $input_slew $present $far_pin $wire_r $wire_c $distance] slew load
        if {$by_slew eq "" && $slew > $slew_max} {
            set by_slew [expr {max(0, $distance - 10)}]
        }
        if {$by_cap eq "" && $load > $cap_max} {
            set by_cap [expr {max(0, $distance - 10)}]
        }
    }
    foreach name {by_slew by_cap} {
        if {[set $name] eq ""} {
            set $name 5000
        }
    }
    list $by_slew $by_cap
}

# Extracted wire: capacitance and resistance of every net in the
# extraction, from its total capacitance (pin capacitance is not in it)
# and the sum of its resistors
proc spef_nets {path} {
    set file [open $path]
    set names [dict create]
    set nets [dict create]
    set net ""
    set section ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key capacitance]} {
            set net [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
            dict set nets $net [list $capacitance 0.0]
            set section ""
        } elseif {[regexp {^\*(RES|CAP|CONN|END)} $line -> section]} {
        } elseif {$section eq "RES" && [regexp {^\d+ \S+ \S+ (\S+)} $line -> ohm]} {
            dict set nets $net [list [lindex [dict get $nets $net] 0] [expr {[lindex [dict get $nets $net] 1] + $ohm}]]
        } elseif {$net eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && ![dict exists $names $key]} {
            dict set names $key $name
        }
    }
    close $file
    if {![dict size $nets]} {
        fail "no nets in $path"
    }
    return $nets
}
proc extracted {net} {
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $::extracted $name]} {
        fail "net $name is not in the extraction"
    }
    dict get $::extracted $name
}

# Load on a net today: its extracted wire and its input pins
proc present_load {net} {
    set load [lindex [extracted $net] 0]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set load [expr {$load + [pin_capacitance [[[$term getInst] getMaster] getName] [[$term getMTerm] getName]]}]
        }
    }
    return $load
}

