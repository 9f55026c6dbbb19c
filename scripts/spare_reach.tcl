# Reach of the top's spares: the longest run from a placed gate to a
# spare and back that the paths of the top's change cases can carry at ss.
# SPARE_DB and SPARE_SPEF name the routed top and its extraction,
# SPARE_CASES the cases, SPARE_SETUP_KEEP the setup slack kept (ns) and
# SPARE_LIMIT the distance limit of the targets, which must not exceed
# the figure, nor may the flow's spare_reach.

source flow/lib/setup.tcl
source flow/lib/spares.tcl

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "can't read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

foreach name {SPARE_DB SPARE_SPEF SPARE_CASES SPARE_SETUP_KEEP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set keep $::env(SPARE_SETUP_KEEP)
if {![string is double -strict $keep]} {
    fail "unparsed SPARE_SETUP_KEEP=$keep, expected ns"
}

# Wire per um on met3 and met4, from the platform's layer RC (kohm, pF)
set rc_text [read_text $platform/setRC.tcl]
set wire_r 0.0
set wire_c 0.0
foreach layer {met3 met4} {
    if {![regexp "set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $rc_text -> capacitance resistance]} {
        fail "no layer RC of $layer in $platform/setRC.tcl"
    }
    set wire_r [expr {$wire_r + $resistance / 2}]
    set wire_c [expr {$wire_c + $capacitance / 2}]
}

# Slew limit of the top's constraints
set slew_max ""
foreach path [glob -nocomplain constraints/waal_fex/*.sdc] {
    if {[regexp {set_max_transition\s+(\S+)\s+\[current_design\]} [read_text $path] -> value]} {
        set slew_max $value
    }
}
if {$slew_max eq ""} {
    fail "no set_max_transition in constraints/waal_fex"
}

# Delay and transition tables of the slow corner: {INDEX_1 INDEX_2 VALUES},
# indexed by input transition and output load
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

proc numbers {text} {
    lmap value [split [string map {\" {} \\ {} \n {}} $text] ,] {string trim $value}
}

proc arc_tables {cell pin} {
    set text [cell_text $cell]
    set start [string first "related_pin : \"$pin\"" $text]
    if {$start < 0} {
        fail "no arc from $pin in $cell"
    }
    set tables [dict create]
    foreach kind {cell_rise cell_fall rise_transition fall_transition} {
        if {![regexp -start $start "$kind \\(\"\[^\"\]+\"\\) \\\{\\s*index_1\\((\[^)\]+)\\);\\s*index_2\\((\[^)\]+)\\);\\s*values\\((\[^)\]+)\\);" \
            $text -> first second values]} {
            fail "no $kind table from $pin in $cell"
        }
        dict set tables $kind [list [numbers $first] [numbers $second] [numbers $values]]
    }
    return $tables
}

proc pin_capacitance {cell pin} {
    if {![regexp "pin \\(\"$pin\"\\) \\\{\[^\}\]*?\\s+capacitance : (\[0-9.\]+);" [cell_text $cell] -> value]} {
        fail "no capacitance of $cell/$pin"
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

set buffer sky130_fd_sc_hd__buf_4
set gate sky130_fd_sc_hd__nand2_2
set buffer_arc [arc_tables $buffer A]
set gate_arc [arc_tables $gate A]
set buffer_input [pin_capacitance $buffer A]
set gate_input [pin_capacitance $gate A]

# The run: the placed gate drives a pool buffer beside it, which drives d
# um of wire to the spare gate; that gate drives a second pool buffer
# beside it, which drives d um back to a gate input. Each wire is an RC
# line (Elmore), and sign-off's late derate of 5% applies to all of it.
set derate 1.05
proc run {distance} {
    global wire_r wire_c buffer_arc gate_arc buffer_input gate_input derate
    lassign [stage $gate_arc 0.1 $buffer_input] - slew
    set total 0.0
    set worst_slew 0.0
    foreach {arc far_pin} [list $buffer_arc $gate_input $gate_arc "" $buffer_arc $gate_input] {
        if {$far_pin eq ""} {
            lassign [stage $arc $slew $buffer_input] delay slew
            set total [expr {$total + $delay}]
            continue
        }
        set wire_cap [expr {$wire_c * $distance}]
        lassign [stage $arc $slew [expr {$wire_cap + $far_pin}]] delay slew
        set wire_delay [expr {$wire_r * $distance * ($wire_cap / 2 + $far_pin)}]
        set total [expr {$total + $delay + $wire_delay}]
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
    list [expr {$total * $derate}] $worst_slew
}

# Slack at ss through the registers that each case reads or writes, on the
# routed top and its extraction
set clock_tree_built 1
if {![file readable $::env(SPARE_DB)]} {
    fail "can't read $::env(SPARE_DB)"
}
read_db $::env(SPARE_DB)
read_sdc constraints/$block/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {![file readable $::env(SPARE_SPEF)]} {
    fail "can't read $::env(SPARE_SPEF)"
}
read_spef -corner ss $::env(SPARE_SPEF)
if {![file readable $::env(SPARE_CASES)]} {
    fail "can't read $::env(SPARE_CASES)"
}
source $::env(SPARE_CASES)

set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} name
        dict set registers $name [$inst getName]
    }
}

proc matching {pattern} {
    global registers
    set escaped [string map {[ \\[ ] \\]} $pattern]
    dict values [dict filter $registers key $escaped]
}

puts [format "%-16s %6s %12s  %s" case copies "slack (ns)" "worst register pin"]
set least ""
foreach {case spec} $spare_cases {
    set worst ""
    foreach copy [dict get $spec copies] {
        foreach {kind pin} {reads Q writes D} {
            foreach pattern [dict get $copy $kind] {
                set found [matching $pattern]
                if {![llength $found]} {
                    fail "no register $pattern of case $case in the top"
                }
                foreach name $found {
                    set slack [get_property [get_pins "$name/$pin"] slack_max]
                    if {![string is double -strict $slack]} {
                        fail "no setup slack at $name/$pin"
                    }
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack "$name/$pin"]
                    }
                }
            }
        }
    }
    if {$worst eq ""} {
        fail "no timed register pin in case $case"
    }
    puts [format "%-16s %6d %12.3f  %s" $case [llength [dict get $spec copies]] {*}$worst]
    if {$least eq "" || [lindex $worst 0] < [lindex $least 0]} {
        set least [concat $worst $case]
    }
}
lassign $least slack pin case
set budget [expr {$slack - $keep}]
puts ""
puts [format "wire per um on met3 and met4: %.4f ohm, %.4f fF" [expr {$wire_r * 1000}] [expr {$wire_c * 1000}]]
puts [format "%s input %.2f fF, %s input %.2f fF, slew limit %.2f ns" $buffer [expr {$buffer_input * 1000}] $gate [expr {$gate_input * 1000}] $slew_max]
puts [format "least slack %.3f ns (case %s), %.2f ns kept, %.3f ns for the run" $slack $case $keep $budget]
puts ""
puts [format "%10s %10s %16s" "d (um)" "run (ns)" "worst slew (ns)"]
set reach_timing ""
set reach_slew ""
for {set distance 0} {$distance <= 3000} {incr distance 10} {
    lassign [run $distance] delay slew
    if {$distance % 200 == 0} {
        puts [format "%10d %10.3f %16.3f" $distance $delay $slew]
    }
    if {$reach_timing eq "" && $delay > $budget} {
        set reach_timing [expr {$distance - 10}]
    }
    if {$reach_slew eq "" && $slew > $slew_max} {
        set reach_slew [expr {$distance - 10}]
    }
}
if {$reach_timing eq "" || $reach_slew eq ""} {
    fail "the run stays within its budget beyond 3,000 um"
}
set reach [expr {min($reach_timing, $reach_slew)}]
puts ""
puts "reach by timing $reach_timing um, by slew $reach_slew um"
puts "reach $reach um"

# The flow and the targets may keep a shorter reach, never a longer one
if {![info exists spare_reach] || ![string is double -strict $spare_reach] || $spare_reach > $reach} {
    fail "spare_reach in flow/$block/spares.tcl is [expr {[info exists spare_reach] ? $spare_reach : "not set"}], above the reach of $reach um"
}
if {![info exists ::env(SPARE_LIMIT)] || ![string is double -strict $::env(SPARE_LIMIT)] || $::env(SPARE_LIMIT) > $reach} {
    fail "TOP_SPARE_DISTANCE_MAX is [expr {[info exists ::env(SPARE_LIMIT)] ? $::env(SPARE_LIMIT) : "not set"}], above the reach of $reach um"
}
puts "flow and targets: $spare_reach and $::env(SPARE_LIMIT) um"
