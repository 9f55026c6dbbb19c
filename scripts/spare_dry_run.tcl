# Dry run of a level's change cases on its placed spare pool

source flow/lib/setup.tcl
source flow/lib/spares.tcl
source flow/lib/eco.tcl

proc stop {text} {
    puts "FAIL $text"
    puts "DRY RUN FAILED"
    exit 1
}

foreach name {DRY_CASES DRY_NETLISTS DRY_REACH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set reach $::env(DRY_REACH)
if {![regexp {^[0-9]+(\.[0-9]+)?$} $reach]} {
    stop "unparsed reach DRY_REACH=$reach, expected a distance in um"
}
if {![file readable $::env(DRY_CASES)]} {
    stop "can't read $::env(DRY_CASES)"
}
source $::env(DRY_CASES)

# Wires of the top: each part's input drivers and output loads against the
# driver's unbuffered reach, from the reach's figures (make spares-reach)
# and the level's extraction
set wires 0
if {[info exists ::env(DRY_WIRES)] && $::env(DRY_WIRES) ne ""} {
    proc fail {text} {
        stop $text
    }
    foreach name {DRY_WIRES DRY_SPEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            stop "can't read [expr {[info exists ::env($name)] ? $::env($name) : "$name, which is not set"}]"
        }
    }
    source scripts/spare_drive.tcl
    source $::env(DRY_WIRES)
    foreach name {wire_r wire_c far_pin slew_max drive_reach drive_slew} {
        if {![info exists $name]} {
            stop "no $name in $::env(DRY_WIRES)"
        }
    }
    set extracted [spef_nets $::env(DRY_SPEF)]
    set wires 1
}

# Database
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
set database $build/$stage/$block.odb
if {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne ""} {
    set database $::env(SPARE_DB)
}
if {![file readable $database]} {
    stop "can't read $database"
}
read_db $database
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    source $::env(FLOW_CASE)
}
set design [ord::get_db_block]
set units [$design getDbUnitsPerMicron]
set reach_units [expr {int($reach * $units)}]

set pool [eco_pool]
if {[dict size [dict get $pool free]] == 0} {
    stop "no free spare in $database"
}
set registers [eco_block_registers]

proc um {value} {
    format %.1f [expr {double($value) / $::units}]
}

# Register centres of a name pattern, in which brackets stand for themselves
proc register_centres {pattern} {
    global registers
    set escaped [string map {[ \\[ ] \\]} $pattern]
    set found [dict filter $registers key $escaped]
    if {![dict size $found]} {
        error "no register $pattern in the block"
    }
    lmap inst [dict values $found] {eco_centre $inst}
}

proc register_insts {pattern} {
    global registers
    set escaped [string map {[ \\[ ] \\]} $pattern]
    set found [dict values [dict filter $registers key $escaped]]
    if {![llength $found]} {
        error "no register $pattern in the block"
    }
    return $found
}

# Input nets of a netlist's module, bit by bit
proc module_inputs {path} {
    module_ports $path input
}

proc module_ports {path direction} {
    set file [open $path]
    set text [read $file]
    close $file
    set nets {}
    foreach {match range name} [regexp -all -inline "\\m$direction\\s+(\\\[\\d+:\\d+\\\]\\s*)?(\\w+)\\s*;" $text] {
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend nets "$name\[$bit\]"
            }
        } else {
            lappend nets $name
        }
    }
    if {![llength $nets]} {
        error "no module ${direction}s in $path"
    }
    return $nets
}

# Parts of one case: {cells {NAME MASTER ...} centre {X Y}}. A case that
# names the ECO's own procedure for its groups of copies (one netlist for
# each form) takes the parts that the ECO stage makes of them
# (eco_insert_parts). Otherwise a case with copies
# places its whole netlist once for each copy, each part at the registers
# that the copy names, and a case with changed registers takes the fan-in
# cones of those registers and places each part at the registers that it
# feeds, as the engine's ECO stage does.
proc case_parts {case spec path} {
    set cells [eco_read_netlist $path]
    set parts {}
    if {[dict exists $spec insert]} {
        source [dict get $spec insert_source]
        set netlists [dict create]
        dict for {form module} [dict get $spec forms] {
            dict set netlists $form [file join [file dirname $path] $module.v]
        }
        foreach {group_cells copies} [[dict get $spec insert] $netlists] {
            set found [eco_insert_parts $group_cells $copies]
            foreach part [dict get $found parts] {
                set inputs {}
                set outputs {}
                foreach {name master} [dict get $part cells] {
                    dict for {pin net} [dict get $found copied $name pins] {
                        if {[eco_output_pin $master $pin]} {
                            if {[dict exists $found moved $net]} {
                                lappend outputs [list $name $pin [lindex [dict get $found moved $net] 1]]
                            }
                        } elseif {[dict exists $found bound $net]} {
                            lappend inputs [list $name $pin [[dict get $found bound $net] getFirstOutput]]
                        }
                    }
                }
                lappend parts [dict merge $part [dict create inputs $inputs outputs $outputs]]
            }
        }
        return $parts
    }
    if {[dict exists $spec changed]} {
        set found [eco_cone $cells [dict get $spec changed] [dict get $spec prefix]]
        set places [dict create]
        dict for {register net} [dict get $found targets] {
            dict lappend places $net [lindex [register_centres "[dict get $spec prefix]$register"] 0]
        }
        set inputs [concat [dict keys [dict get $found sources]] [dict keys [dict get $found constants]]]
        foreach names [eco_parts $cells [dict keys [dict get $found cone]] $inputs] {
            set points {}
            set members {}
            foreach name $names {
                lappend members $name [dict get $cells $name master]
                dict for {pin net} [dict get $cells $name pins] {
                    if {[dict exists $places $net]} {
                        lappend points {*}[dict get $places $net]
                    }
                }
            }
            lappend parts [dict create cells $members centre [eco_mean $points]]
        }
        return $parts
    }
    set names {}
    set inputs [module_inputs $path]
    dict for {name cell} $cells {
        if {[dict get $cell master] eq $::spare_tie} {
            dict for {pin net} [dict get $cell pins] {
                lappend inputs $net
            }
            continue
        }
        lappend names $name
        dict for {pin net} [dict get $cell pins] {
            if {[regexp {'[bhd]} $net]} {
                lappend inputs $net
            }
        }
    }
    set groups [eco_parts $cells $names $inputs]

    # Cells that drive the module's outputs
    set output_nets [module_ports $path output]
    set drivers {}
    dict for {name cell} $cells {
        dict for {pin net} [dict get $cell pins] {
            if {$net in $output_nets && [eco_output_pin [dict get $cell master] $pin]} {
                lappend drivers $name $pin
            }
        }
    }

    # Each part of a copy reads every register that the copy reads and
    # every net that the case's read_nets names, and each of its cells
    # that drive an output loads one of the registers that the copy
    # writes, the farthest of them
    set net_terms {}
    if {[dict exists $spec read_nets]} {
        foreach net [[dict get $spec read_nets]] {
            lappend net_terms [$net getFirstOutput]
        }
    }
    set copy 0
    foreach spec_copy [dict get $spec copies] {
        incr copy
        set points {}
        foreach pattern [dict get $spec_copy centre] {
            lappend points {*}[register_centres $pattern]
        }
        set centre [eco_mean $points]
        set read_terms $net_terms
        foreach pattern [dict get $spec_copy reads] {
            foreach inst [register_insts $pattern] {
                lappend read_terms [$inst findITerm Q]
            }
        }
        set write_terms {}
        foreach pattern [dict get $spec_copy writes] {
            foreach inst [register_insts $pattern] {
                lappend write_terms [$inst findITerm D]
            }
        }
        foreach names $groups {
            set members {}
            set part_inputs {}
            set part_outputs {}
            foreach name $names {
                lappend members "$copy/$name" [dict get $cells $name master]
                foreach {driver pin} $drivers {
                    if {$driver eq $name} {
                        lappend part_outputs [list "$copy/$name" $pin $write_terms one]
                    }
                }
            }
            foreach term $read_terms {
                lappend part_inputs [list "" "" $term]
            }
            lappend parts [dict create cells $members centre $centre inputs $part_inputs outputs $part_outputs]
        }
    }
    return $parts
}

# Unbuffered reach of a driver pin with a load at the far end (um)
set reach_cache [dict create]
proc driver_reach {term far_cap} {
    global wire_r wire_c slew_max drive_slew reach_cache
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set to [[$term getMTerm] getName]
    set from ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || ([$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && $from eq "")} {
            set from [$mterm getName]
        }
    }
    if {![dict exists $drive_slew $master]} {
        fail "no input transition of $master in $::env(DRY_WIRES)"
    }
    set present [present_load [$term getNet]]
    set key [list $master $from $to [format %.4f $present] [format %.4f $far_cap]]
    if {![dict exists $reach_cache $key]} {
        lassign [unbuffered_reach [arc_tables $master $from $to] [dict get $drive_slew $master] $present $far_cap \
            [max_capacitance $master $to] $wire_r $wire_c $slew_max] by_slew by_cap
        dict set reach_cache $key [expr {min($by_slew, $by_cap)}]
    }
    dict get $reach_cache $key
}

# A spare's own reach with the loads that it takes over at the far end
proc spare_reach_of {master pin far_cap} {
    global wire_r wire_c slew_max drive_slew
    set inputs [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}]
    lassign [unbuffered_reach [arc_tables $master [lindex $inputs 0] $pin] [dict get $drive_slew $master] 0.0 $far_cap \
        [max_capacitance $master $pin] $wire_r $wire_c $slew_max] by_slew by_cap
    expr {min($by_slew, $by_cap)}
}

proc distance_um {first second} {
    lassign $first first_x first_y
    lassign $second second_x second_y
    expr {double(abs($first_x - $second_x) + abs($first_y - $second_y)) / $::units}
}

# Wires of a placed part: the farthest input driver and output load, and
# every wire beyond its driver's reach. An output beyond the spare's own
# reach may take a free buf_4 of its cluster, as the ECO's repair does;
# an input can't, since no buffer stands beside the placed drivers.
# Returns {INPUT OUTPUT BEYOND BUFFERS}, the first two {UM TEXT}, the last
# the buffers taken by cluster.
proc part_wires {part given} {
    global far_pin
    set buffers [dict create]
    set spares [lmap {name master} [dict get $part cells] {dict get $given $name}]
    set middle [eco_mean [lmap spare $spares {eco_centre $spare}]]
    set farthest_input {0 ""}
    set farthest_output {0 ""}
    set beyond {}
    foreach entry [dict get $part inputs] {
        lassign $entry name pin term
        if {$term eq "NULL"} continue
        if {$name eq ""} {
            set point $middle
            set far_cap $far_pin
        } else {
            set spare [dict get $given $name]
            set point [eco_centre $spare]
            set far_cap [pin_capacitance [[$spare getMaster] getName] $pin]
        }
        set distance [distance_um [eco_centre [$term getInst]] $point]
        set driver "[[$term getInst] getName] ([string map {sky130_fd_sc_hd__ {}} [[[$term getInst] getMaster] getName]])"
        if {$distance > [lindex $farthest_input 0]} {
            set farthest_input [list $distance $driver]
        }
        set limit [driver_reach $term $far_cap]
        if {$distance > $limit} {
            lappend beyond [format "input from %s %.0f um, reach %d um" $driver $distance $limit]
        }
    }
    foreach entry [dict get $part outputs] {
        lassign $entry name pin loads single
        set spare [dict get $given $name]
        set master [[$spare getMaster] getName]
        set far_cap 0.0
        set distance 0
        foreach load $loads {
            set load_cap [pin_capacitance [[[$load getInst] getMaster] getName] [[$load getMTerm] getName]]
            set far_cap [expr {$single eq "one" ? max($far_cap, $load_cap) : $far_cap + $load_cap}]
            set distance [expr {max($distance, [distance_um [eco_centre $spare] [eco_centre [$load getInst]]])}]
        }
        if {![llength $loads]} continue
        set driver "[$spare getName] ([string map {sky130_fd_sc_hd__ {}} $master])"
        if {$distance > [lindex $farthest_output 0]} {
            set farthest_output [list $distance $driver]
        }
        set limit [spare_reach_of $master $pin $far_cap]
        if {$distance <= $limit} continue
        set buffer_limit [spare_reach_of sky130_fd_sc_hd__buf_4 X $far_cap]
        if {$distance <= $buffer_limit} {
            regexp {^[a-z]+_([0-9]+)_} [$spare getName] -> cluster
            dict incr buffers $cluster
            continue
        }
        lappend beyond [format "output of %s %.0f um, reach %d um, %d um with a buf_4" $driver $distance $limit $buffer_limit]
    }
    list $farthest_input $farthest_output $beyond $buffers
}

puts "dry run of $block in $database: [dict size [dict get $pool centres]] clusters with free spares, reach $reach um"
if {$wires} {
    puts [format "wires: %.4f fF and %.4f ohm per um from %s, beyond a driver's unbuffered reach or a part split over clusters fails" \
        [expr {$wire_c * 1000}] [expr {$wire_r * 1000}] $::env(DRY_WIRES)]
}
set failed {}
set verdicts {}
foreach {case spec} $spare_cases {
    set path [expr {[dict exists $spec netlist] ? [dict get $spec netlist] : "$::env(DRY_NETLISTS)/$case/[dict get $spec module].v"}]
    if {![file readable $path]} {
        puts "FAIL case $case: can't read $path"
        lappend failed $case
        continue
    }
    if {[catch {case_parts $case $spec $path} parts]} {
        puts "FAIL case $case: $parts"
        lappend failed $case
        continue
    }
    set faults {}
    if {[catch {eco_assign $parts $pool $reach_units} given]} {
        lappend faults [list "a part finds no cluster within reach" $given assignment]
        set parts {}
    }

    # Each part's clusters, the one with most of its cells first, and the
    # farthest of them from the part's centre
    set index 0
    set farthest 0
    set cell_count 0
    set case_buffers [dict create]
    foreach part $parts {
        incr index
        lassign [dict get $part centre] x y
        set taken [dict create]
        foreach {name master} [dict get $part cells] {
            regexp {^[a-z]+_([0-9]+)_} [[dict get $given $name] getName] -> cluster
            dict incr taken $cluster
            incr cell_count
        }
        set clusters [lsort -integer -decreasing -stride 2 -index 1 $taken]
        set distance 0
        foreach {cluster count} $clusters {
            lassign [dict get $pool centres $cluster] cluster_x cluster_y
            set distance [expr {max($distance, abs($cluster_x - $x) + abs($cluster_y - $y))}]
        }
        set farthest [expr {max($farthest, $distance)}]
        set shown [join [lmap {cluster count} $clusters {format "%s (%d)" $cluster $count}] ", "]
        puts [format "%-24s part %2d at %s, %s um: %2d cells in cluster %s, %s um" $case $index [um $x] [um $y] \
            [expr {[llength [dict get $part cells]] / 2}] $shown [um $distance]]
        if {!$wires || ![dict exists $part inputs]} continue
        lassign [part_wires $part $given] input output beyond buffers
        dict for {cluster count} $buffers {
            dict incr case_buffers $cluster $count
        }
        puts [format "%-24s part %2d wires: farthest input %.0f um from %s, farthest output load %.0f um from %s" $case $index \
            [lindex $input 0] [lindex $input 1] [lindex $output 0] [lindex $output 1]]
        if {[dict size $taken] > 1} {
            lappend faults [list "part $index split over [dict size $taken] clusters" "" split]
        }
        foreach text $beyond {
            lappend faults [list "part $index $text" "" wire]
        }
    }
    if {[llength $parts]} {
        puts [format "%-24s %d parts, %d cells, farthest cluster %s um" $case [llength $parts] $cell_count [um $farthest]]
    }
    dict for {cluster count} $case_buffers {
        set free_buffers [expr {[dict exists $pool free $cluster sky130_fd_sc_hd__buf_4] ? [llength [dict get $pool free $cluster sky130_fd_sc_hd__buf_4]] : 0}]
        puts [format "%-24s %d outputs take a buf_4 of cluster %s, which has %d" $case $count $cluster $free_buffers]
        if {$count > $free_buffers} {
            lappend faults [list "$count outputs need a buf_4 of cluster $cluster, which has $free_buffers" "" buffers]
        }
    }
    # A case left out of the sizing gets a verdict of its own
    if {[dict exists $spec unforeseen] && [dict get $spec unforeseen]} {
        set kinds [lsort -unique [lmap fault $faults {lindex $fault 2}]]
        lappend verdicts [format "UNFORESEEN case %s: %s" $case \
            [expr {[llength $faults] ? "does not fit, [llength $faults] [expr {[llength $faults] > 1 ? "faults" : "fault"}] ([join $kinds {, }])" : "fits its clusters and wires"}]]
    }

    # A listed miss covers the kinds of fault that it names (miss_faults:
    # assignment, split, wire, buffers), or all of them
    if {[dict exists $spec miss]} {
        set kinds [expr {[dict exists $spec miss_faults] ? [dict get $spec miss_faults] : {assignment split wire buffers}}]
        set listed [lmap fault $faults {expr {[lindex $fault 2] in $kinds ? $fault : [continue]}}]
        set faults [lmap fault $faults {expr {[lindex $fault 2] in $kinds ? [continue] : $fault}}]
        if {[llength $listed]} {
            puts "MISS case $case, listed: [dict get $spec miss]"
            foreach fault [lrange $listed 0 3] {
                puts "  [join [lmap text [lrange $fault 0 1] {expr {$text eq "" ? [continue] : $text}}] {: }]"
            }
            if {[llength $listed] > 4} {
                puts "  and [expr {[llength $listed] - 4}] more"
            }
        } elseif {![llength $faults]} {
            puts "FAIL case $case is listed as a miss but fits: take it off the list"
            lappend failed $case
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 3] {
            lassign $fault text detail
            puts "FAIL case $case: $text"
            if {$detail ne ""} {
                puts "  $detail"
            }
        }
        if {[llength $faults] > 4} {
            puts "FAIL case $case: [expr {[llength $faults] - 4}] more faults"
        }
        if {$case ni $failed} {
            lappend failed $case
        }
    }
}

foreach line $verdicts {
    puts $line
}
if {[llength $failed]} {
    puts "DRY RUN FAILED: [join $failed {, }]"
    exit 1
}
puts "DRY RUN PASSED"
