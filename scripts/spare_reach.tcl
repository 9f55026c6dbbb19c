# Reach of the top's spares, from timing at ss on the routed top

source flow/lib/setup.tcl
source flow/lib/spares.tcl
source flow/lib/eco.tcl

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

source scripts/spare_drive.tcl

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

set buffer sky130_fd_sc_hd__buf_4
set gate sky130_fd_sc_hd__nand2_2
set buffer_arc [arc_tables $buffer A X]
set gate_arc [arc_tables $gate A Y]
set buffer_input [pin_capacitance $buffer A]
set gate_input [pin_capacitance $gate A]

# The run: the placed gate drives a pool buffer beside it, which drives d
# um of wire to the spare gate; that gate drives a second pool buffer
# beside it, which drives d um back to a gate input. Each wire is an RC
# line (Elmore), and sign-off's late derate of 5% applies to all of it.
# The top's buffers stand in its clusters, not beside the placed gates, so
# this run bounds the pool's coverage only; a wire from a placed driver to
# a cluster is bounded by the driver's unbuffered reach below.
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
set design [ord::get_db_block]
set units [$design getDbUnitsPerMicron]

set registers [dict create]
foreach inst [$design getInsts] {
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
    # A case left out of the sizing is shown, but sets no reach
    if {[dict exists $spec unforeseen] && [dict get $spec unforeseen]} {
        puts [format "%-16s %6d %12.3f  %s (unforeseen, sets no reach)" $case [llength [dict get $spec copies]] {*}$worst]
        continue
    }
    puts [format "%-16s %6d %12.3f  %s" $case [llength [dict get $spec copies]] {*}$worst]
    if {$least eq "" || [lindex $worst 0] < [lindex $least 0]} {
        set least [concat $worst $case]
    }
}
lassign $least slack pin case
set budget [expr {$slack - $keep}]

set extracted [spef_nets $::env(SPARE_SPEF)]

# Routed length of a net by layer (um)
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {abs($width - $height)}]
    }
    dict map {layer length} $lengths {expr {double($length) / $::units}}
}

# Long nets for the wire figures: one driver and one load, neither of them
# a macro, at least 250 um apart, with at least 80% of their routed length on met3 and met4. The
# figures are per um of the distance between the two pins, the measure of
# the reach, so that a route's detour counts.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}
set long_nets {}
foreach net [$design getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set terms [$net getITerms]
    if {[llength $terms] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set load [lindex [lmap term $terms {expr {$term eq $driver ? [continue] : $term}}] 0]
    if {[[[$driver getInst] getMaster] isBlock] || [[[$load getInst] getMaster] isBlock]} continue
    lassign [centre [$driver getInst]] driver_x driver_y
    lassign [centre [$load getInst]] load_x load_y
    set distance [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    if {$distance < 250} continue
    set lengths [layer_lengths $net]
    set routed [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set upper 0.0
    foreach layer {met3 met4} {
        if {[dict exists $lengths $layer]} {
            set upper [expr {$upper + [dict get $lengths $layer]}]
        }
    }
    if {$routed == 0 || $upper < 0.8 * $routed} continue
    lassign [extracted $net] capacitance resistance
    lappend long_nets [list [$net getName] $distance $routed $capacitance $resistance]
}
if {[llength $long_nets] < 10} {
    fail "only [llength $long_nets] long met3 and met4 nets in the top, too few for the wire figures"
}
# The wire figures are the ninth decile of the nets' figures per um, C and
# R apart, since a change's wire may take any of these routes
set distance_sum 0.0
set capacitance_sum 0.0
set resistance_sum 0.0
set per_um {}
foreach entry $long_nets {
    lassign $entry name distance routed capacitance resistance
    set distance_sum [expr {$distance_sum + $distance}]
    set capacitance_sum [expr {$capacitance_sum + $capacitance}]
    set resistance_sum [expr {$resistance_sum + $resistance}]
    lappend per_um [list $name [expr {1000 * $capacitance / $distance}] [expr {$resistance / $distance}] $distance]
}
set decile [expr {int(0.9 * [llength $per_um])}]
set extracted_c [expr {[lindex [lsort -real -index 1 $per_um] $decile 1] / 1000}]
set extracted_r [expr {[lindex [lsort -real -index 2 $per_um] $decile 2] / 1000}]
set per_um [lsort -real -index 1 $per_um]
puts ""
puts [format "long met3 and met4 nets: %d, %.0f um of pin distance, %.4f fF and %.4f ohm per um on average (%.4f to %.4f fF)" \
    [llength $long_nets] $distance_sum [expr {1000 * $capacitance_sum / $distance_sum}] [expr {$resistance_sum / $distance_sum}] \
    [lindex $per_um 0 1] [lindex $per_um end 1]]
foreach entry [concat [lrange $per_um 0 1] [lrange $per_um $decile-1 $decile+1] [lrange $per_um end-1 end]] {
    puts [format "  net %-40s %6.0f um %7.4f fF %7.4f ohm per um" [lindex $entry 0] [lindex $entry 3] [lindex $entry 1] [lindex $entry 2]]
}
puts [format "wire per um, ninth decile: %.4f fF, %.4f ohm" [expr {$extracted_c * 1000}] [expr {$extracted_r * 1000}]]
set platform_r $wire_r
set platform_c $wire_c

# The buffered run on the platform's wire and on the extracted one
puts ""
puts [format "%s input %.2f fF, %s input %.2f fF, slew limit %.2f ns" $buffer [expr {$buffer_input * 1000}] $gate [expr {$gate_input * 1000}] $slew_max]
puts [format "least slack %.3f ns (case %s), %.2f ns kept, %.3f ns for the run" $slack $case $keep $budget]
puts ""
puts [format "%10s %12s %12s %18s %18s" "d (um)" "run (ns)" "slew (ns)" "run, extracted" "slew, extracted"]
set reaches [dict create]
foreach source {platform extracted} {
    dict set reaches $source [dict create timing "" slew ""]
}
for {set distance 0} {$distance <= 3000} {incr distance 10} {
    set shown {}
    foreach source {platform extracted} {
        set wire_r [set ${source}_r]
        set wire_c [set ${source}_c]
        lassign [run $distance] delay slew
        lappend shown $delay $slew
        if {[dict get $reaches $source timing] eq "" && $delay > $budget} {
            dict set reaches $source timing [expr {$distance - 10}]
        }
        if {[dict get $reaches $source slew] eq "" && $slew > $slew_max} {
            dict set reaches $source slew [expr {$distance - 10}]
        }
    }
    if {$distance % 200 == 0} {
        puts [format "%10d %12.3f %12.3f %18.3f %18.3f" $distance {*}$shown]
    }
}
foreach source {platform extracted} {
    dict for {kind value} [dict get $reaches $source] {
        if {$value eq ""} {
            fail "the run on the $source wire stays within its budget beyond 3,000 um"
        }
    }
}
set reach [expr {min([dict get $reaches platform timing], [dict get $reaches platform slew])}]
set reach_extracted [expr {min([dict get $reaches extracted timing], [dict get $reaches extracted slew])}]
set wire_r $extracted_r
set wire_c $extracted_c

# Unbuffered reach of the drivers that the cases read: each read
# register's output and every net that a case names, with the driver's
# present load and input transition on the routed top, one more spare
# input at the far end, and the extracted wire. The spare input is the
# largest of the pool's logic inputs.
set far_pin 0.0
foreach {master count} $spare_cluster {
    if {[regexp {sdf|dlygate|diode|buf_} $master]} continue
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            set far_pin [expr {max($far_pin, [pin_capacitance $master [$mterm getName]])}]
        }
    }
}

# Drivers: {MASTER {FROM TO}} with the worst present load and input slew
set drivers [dict create]
proc add_driver {net} {
    global drivers
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
        fail "net [$net getName] has no driver"
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set to [[$term getMTerm] getName]
    set from [expr {[[$inst getMaster] isSequential] ? "CLK" : "A"}]
    set slew [get_property [get_pins "[$inst getName]/$from"] slew_max]
    if {![string is double -strict $slew]} {
        fail "no transition at [$inst getName]/$from"
    }
    set load [present_load $net]
    set key "$master $from $to"
    if {[dict exists $drivers $key]} {
        lassign [dict get $drivers $key] count worst_load worst_slew
        dict set drivers $key [list [incr count] [expr {max($load, $worst_load)}] [expr {max($slew, $worst_slew)}]]
    } else {
        dict set drivers $key [list 1 $load $slew]
    }
}
foreach {case spec} $spare_cases {
    foreach copy [dict get $spec copies] {
        foreach pattern [dict get $copy reads] {
            foreach name [matching $pattern] {
                add_driver [[[$design findInst $name] findITerm Q] getNet]
            }
        }
    }
    if {[dict exists $spec read_nets]} {
        foreach net [[dict get $spec read_nets]] {
            add_driver $net
        }
    }
}

puts ""
puts [format "far end: one spare input of %.2f fF, wire per um %.4f fF and %.4f ohm (extracted)" [expr {$far_pin * 1000}] [expr {$wire_c * 1000}] [expr {$wire_r * 1000}]]
puts [format "%-30s %5s %6s %12s %10s %10s %14s %14s" "driver, arc" count "load" "input slew" "by slew" "by cap" "cap limit (fF)" "delay added"]
set weakest ""
set drive_reach [dict create]
set drive_slew [dict create]
set added_most 0.0
dict for {key entry} $drivers {
    lassign $key master from to
    lassign $entry count load input_slew
    set arc [arc_tables $master $from $to]
    set cap_max [max_capacitance $master $to]
    lassign [unbuffered_reach $arc $input_slew $load $far_pin $cap_max $wire_r $wire_c $slew_max] by_slew by_cap
    set driver_reach [expr {min($by_slew, $by_cap)}]
    set before [lindex [stage $arc $input_slew $load] 0]
    set after [lindex [far_end $arc $input_slew $load $far_pin $wire_r $wire_c $driver_reach] 2]
    puts [format "%-30s %5d %6.1f %12.3f %10d %10d %14.1f %14.3f" "[string map {sky130_fd_sc_hd__ {}} $master] $from-$to" $count [expr {$load * 1000}] \
        $input_slew $by_slew $by_cap [expr {$cap_max * 1000}] [expr {$after - $before}]]
    dict set drive_reach $master $driver_reach
    dict set drive_slew $master $input_slew
    set added_most [expr {max($added_most, $after - $before)}]
    if {$weakest eq "" || $driver_reach < [lindex $weakest 1]} {
        set weakest [list $master $driver_reach]
    }
}
if {$weakest eq ""} {
    fail "no driver read by the cases"
}

# Spare outputs drive their wire alone, from a 0.3 ns input transition
foreach {master count} $spare_cluster {
    if {[regexp {sdf|dlygate|diode} $master] || [dict exists $drive_reach $master]} continue
    set pins [dict create INPUT {} OUTPUT {}]
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {INPUT OUTPUT}} {
            dict lappend pins [$mterm getIoType] [$mterm getName]
        }
    }
    set output [lindex [dict get $pins OUTPUT] end]
    set arc [arc_tables $master [lindex [dict get $pins INPUT] 0] $output]
    lassign [unbuffered_reach $arc 0.3 0.0 $far_pin [max_capacitance $master $output] $wire_r $wire_c $slew_max] by_slew by_cap
    dict set drive_reach $master [expr {min($by_slew, $by_cap)}]
    dict set drive_slew $master 0.3
}

puts ""
puts "buffered reach on the platform's wire: by timing [dict get $reaches platform timing] um, by slew [dict get $reaches platform slew] um"
puts "buffered reach on the extracted wire: by timing [dict get $reaches extracted timing] um, by slew [dict get $reaches extracted slew] um"
puts "unbuffered reach of the weakest driver, [lindex $weakest 0]: [lindex $weakest 1] um"
puts [format "a driver's existing paths gain up to %.3f ns at its reach, against the cases' least slack of %.3f ns" $added_most $slack]
puts "reach $reach_extracted um buffered, [lindex $weakest 1] um unbuffered"

# Figures for the dry run
if {[info exists ::env(SPARE_REACH_OUT)] && $::env(SPARE_REACH_OUT) ne ""} {
    set file [open $::env(SPARE_REACH_OUT) w]
    puts $file "# Written by scripts/spare_reach.tcl from $::env(SPARE_DB)"
    puts $file [list set wire_r $wire_r]
    puts $file [list set wire_c $wire_c]
    puts $file [list set far_pin $far_pin]
    puts $file [list set slew_max $slew_max]
    puts $file [list set drive_reach $drive_reach]
    puts $file [list set drive_slew $drive_slew]
    close $file
}

# The flow and the targets may keep a shorter reach, never a longer one
set faults 0
set limit_name TOP_SPARE_DISTANCE_MAX
if {[info exists ::env(SPARE_LIMIT_NAME)] && $::env(SPARE_LIMIT_NAME) ne ""} {
    set limit_name $::env(SPARE_LIMIT_NAME)
}
foreach {name value} [list "spare_reach in flow/$block/spares.tcl" [expr {[info exists spare_reach] ? $spare_reach : ""}] \
    $limit_name [expr {[info exists ::env(SPARE_LIMIT)] ? $::env(SPARE_LIMIT) : ""}]] {
    if {![string is double -strict $value]} {
        puts "FAIL $name is not set"
        incr faults
    } elseif {$value > $reach_extracted} {
        puts "FAIL $name is $value um, above the buffered reach"
        incr faults
    }
}
puts "flow and targets: [expr {[info exists spare_reach] ? $spare_reach : "-"}] and [expr {[info exists ::env(SPARE_LIMIT)] ? $::env(SPARE_LIMIT) : "-"}] um against $reach_extracted um"
if {$faults} {
    exit 1
}
