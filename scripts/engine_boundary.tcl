# Engine port budgets against the flat timing of the four engine copies
#
# The engine was closed alone with its port delays referred to the
# register nearest the mean clock arrival at its own registers (sign-off's
# at_mean_arrival). The timer takes that register's late arrival for -max
# delays and its early arrival for -min ones, so an input arrives at the pin
# a budget after the reference, and an output must leave the pin a budget
# before the capturing edge at the reference, less the uncertainty. The
# flat run counts every time from the edge at the top's clock port, and each
# flat figure is taken back to the same origin, with the mean late (max) or
# early (min) arrival at the copy's own registers of the clock that
# launched the data as the reference:
#
#   input, max:   arrival at the pin - reference
#   output, max:  period + reference - setup uncertainty - required at the pin
#   input, min:   arrival at the pin - reference
#   output, min:  reference + hold uncertainty - hold required at the pin
#
# The pin is taken at the leaf cell next to it inside the engine (its input
# buffer, or the driver of an output), so the short stub from the engine's
# edge to that cell counts as outside. The flat run credits clock
# reconvergence pessimism along the common part of the tree, which the
# engine alone can't see, so a flat output figure can come out slightly
# smaller than the same wiring would give against the budget.

# [[timing.port]] entries of a sign-off configuration: {names modes input output}
proc port_budgets {path} {
    require_file $path "sign-off configuration"
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    set entries {}
    set entry ""
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[string match {\[*} $line]} {
            if {$entry ne ""} {
                lappend entries $entry
            }
            set entry [expr {$line eq {[[timing.port]]} ? {names {} modes {} input {} output {}} : ""}]
            continue
        }
        if {$entry eq "" || $line eq ""} continue
        if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
            fail "unparsed line in $path: $line"
        }
        set items [lmap item [split [string trim $value {[]}] ,] { string trim [string trim $item] \" }]
        switch $key {
            name { dict set entry names $items }
            modes { dict set entry modes $items }
            input_ns { dict set entry input $items }
            output_ns { dict set entry output $items }
            driver - load_ff - against - optional - both_edges { }
            default { fail "unknown key $key in $path" }
        }
    }
    if {$entry ne ""} {
        lappend entries $entry
    }
    return $entries
}

# Launch clock and transition times at a pin: {clock {rise time fall time}}
proc pin_arrivals {pin side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^]} [$path tag] -> clock]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $found $clock $transition]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $transition]]
            }
            dict set found $clock $transition $time
        }
        $paths finish
    }
    return $found
}

# Mean clock arrival at each engine copy's registers: {engine {clock {early late}}}
proc engine_latencies {clocks} {
    global engines
    set means {}
    foreach clock $clocks {
        dict for {group pins} [clock_sinks $clock] {
            if {$group ni $engines} continue
            set early 0.0
            set late 0.0
            dict for {pin times} $pins {
                set early [expr {$early + [lindex $times 0]}]
                set late [expr {$late + [lindex $times 1]}]
            }
            set count [dict size $pins]
            dict set means $group $clock [list [expr {$early / $count}] [expr {$late / $count}]]
        }
    }
    return $means
}

# The leaf pins inside an engine copy on one of its ports' nets
proc inner_pins {engine port direction} {
    set net [get_nets -quiet "$engine/$port"]
    if {![llength $net]} {
        fail "no net inside $engine for its port $port"
    }
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

proc uncertainty {sdc clock side} {
    global uncertainties
    if {![info exists uncertainties($sdc)]} {
        set stream [open $sdc]
        set uncertainties($sdc) [read $stream]
        close $stream
    }
    if {![regexp -line "^set_clock_uncertainty -$side (\\S+) $clock\$" $uncertainties($sdc) -> value]} {
        fail "no $side uncertainty on $clock in the constraints as read"
    }
    return $value
}

# Rows {mode group side budget figure margin pin} of one mode, at the slow
# corner for setup budgets and at the fast corner for the minimum ones
proc engine_boundary {budgets mode side written_sdc} {
    global engines

    # Arrivals and required times of the whole design, before they are read pin by pin
    worst_slack -$side
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set means [engine_latencies $clocks]
    set directions {}
    foreach pin [get_pins [lindex $engines 0]/*] {
        dict set directions [lindex [split [get_full_name $pin] /] end] [get_property $pin direction]
    }
    set ports [lsort -dictionary [dict keys $directions]]
    set bound {input {} output {}}
    set rows {}
    foreach entry $budgets {
        set modes [dict get $entry modes]
        if {[llength $modes] && $mode ni $modes} continue
        foreach direction {input output} {
            set budget [dict get $entry $direction]
            if {![llength $budget]} continue
            set limit [lindex $budget [expr {$side eq "max" ? 1 : 0}]]
            set group {}
            foreach port $ports {
                if {[dict get $directions $port] ne $direction || [dict exists $bound $direction $port]} continue
                foreach pattern [dict get $entry names] {
                    if {[string match $pattern $port]} {
                        lappend group $port
                        dict set bound $direction $port 1
                        break
                    }
                }
            }
            set candidates {}
            set constant 1
            foreach engine $engines {
                foreach port $group {
                    foreach pin [inner_pins $engine $port $direction] {
                        if {[sta::is_clock $pin]} continue
                        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                            set constant 0
                        }
                        dict for {clock times} [pin_arrivals $pin $side] {
                            if {![dict exists $means $engine $clock]} continue
                            set mean [lindex [dict get $means $engine $clock] [expr {$side eq "max" ? 1 : 0}]]
                            dict for {transition time} $times {
                                set slack [get_property $pin slack_${side}_$transition]
                                set figure [boundary_figure $direction $side $clock $time $slack $mean $written_sdc]
                                if {$figure eq ""} continue
                                set margin [expr {$side eq "max" ? $limit - $figure : $figure - $limit}]
                                lappend candidates [list $margin $figure $engine/$port $pin $transition $clock $mean]
                            }
                        }
                    }
                }
            }
            set candidates [lsort -real -index 0 $candidates]
            if {$direction eq "output"} {
                set candidates [retime_outputs $candidates $side $limit $written_sdc]
            }
            set worst [lindex $candidates 0]
            set label "[join [dict get $entry names] " "] ($direction)"
            if {![llength $group]} {
                lappend rows [list $mode $label $side $limit - - "no port matches"]
            } elseif {$worst eq "" && $constant} {
                lappend rows [list $mode $label $side $limit - - "constant, not timed"]
            } elseif {$worst eq ""} {
                lappend rows [list $mode $label $side $limit - - "no timed path"]
            } else {
                lassign $worst margin figure port
                lappend rows [list $mode $label $side $limit [format %.3f $figure] [format %.3f $margin] $port]
            }
        }
    }
    return $rows
}

# Figure of one transition at a pin from its arrival and slack; empty
# where the transition reaches no timing check (a scan input in functional
# mode, say, arrives but is checked nowhere)
proc boundary_figure {direction side clock arrival slack mean written_sdc} {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    if {$direction eq "input"} {
        return [expr {$arrival - $mean}]
    }
    if {$side eq "max"} {
        set required [expr {$arrival + $slack}]
        set period [get_property [get_clocks $clock] period]
        return [expr {$period + $mean - [uncertainty $written_sdc $clock setup] - $required}]
    }
    set required [expr {$arrival - $slack}]
    return [expr {$mean + [uncertainty $written_sdc $clock hold] - $required}]
}

# The timer's required time at an inner pin carries the clock
# reconvergence credit of the worst path into its endpoint, which can share
# far more of the tree than a path from the engine does (0.29 ns more on
# the candidate paths into the object serializer). The output candidates
# within 1 ns of the worst are therefore timed again as paths, at most 40
# of them, and only those are kept.
proc retime_outputs {candidates side limit written_sdc} {
    set first [lindex $candidates 0 0]
    set retimed {}
    foreach candidate [lrange $candidates 0 39] {
        lassign $candidate margin figure port pin transition clock mean
        if {$margin > $first + 1.0} break
        set name [get_full_name $pin]
        set ends [find_timing_paths -${transition}_through $pin -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            fail "no path through $name, which the timer gives a slack"
        }
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            foreach point [get_property $end points] {
                if {[get_full_name [get_property $point pin]] ne $name} continue
                set figure [boundary_figure output $side $clock [get_property $point arrival] $slack $mean $written_sdc]
                set margin [expr {$side eq "max" ? $limit - $figure : $figure - $limit}]
                lappend retimed [list $margin $figure $port $pin $transition $clock $mean]
            }
        }
    }
    lsort -real -index 0 $retimed
}
