# Clock insertion delay, skew and slew of one level, one corner a session

source [file join [file dirname [info script]] timing_design.tcl]

set level [setting CLOCK_LEVEL $top_level]
set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER ss_100C_1v60]
set output [setting TIMING_OUT build/clock]
set top_netlist [setting TOP_NETLIST build/$top_level/final/$top_level.v]
set engine_netlist [setting ENGINE_NETLIST build/cluster_engine/final/cluster_engine.v]
set top_spef [corner_path [setting TOP_SPEF build/signoff/$top_level/parasitics/CORNER.spef] $corner]
set engine_spef [corner_path [setting ENGINE_SPEF build/signoff/cluster_engine/parasitics/CORNER.spef] $corner]
set sram_view [setting SRAM_VIEW build/waal_fex/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set sdc [setting TIMING_SDC constraints/$level/$mode.sdc]
set run ${level}_$corner
file mkdir $output

# Limits on clk at the level's own registers, at one corner
set limit_corner [setting CLOCK_LIMIT_CORNER ss_100C_1v60]
# The mean is of the late arrival, or of the midpoint of early and late,
# which is sign-off's insertion figure
set mean_of [setting CLOCK_MEAN_OF late]
if {$mean_of ni {late midpoint}} {
    fail "unparsed CLOCK_MEAN_OF=$mean_of, expected late or midpoint"
}
set limits {}
foreach {figure variable} {mean CLOCK_MEAN_MAX skew CLOCK_SKEW_MAX} {
    set limit [setting $variable ""]
    if {$limit eq ""} continue
    if {![string is double -strict $limit] || $limit < 0} {
        fail "unparsed limit $variable=$limit, expected a time in ns"
    }
    dict set limits $figure $limit
}

# Design, parasitics and constraints
if {$level eq $top_level} {
    load_libraries $corner $sram_view
    load_netlists $top_level [list $engine_netlist $top_netlist]
    set parasitics [read_parasitics $top_level $top_spef $engine_spef $output/$run.annotation.rpt]
    set spefs "$top_spef, $engine_spef"
} elseif {$level eq "cluster_engine"} {
    load_libraries $corner ""
    load_netlists cluster_engine [list $engine_netlist]
    set parasitics [read_parasitics cluster_engine none $engine_spef $output/$run.annotation.rpt]
    set spefs $engine_spef
} else {
    fail "unknown level $level"
}
read_constraints $sdc
write_sdc $output/$run.sdc
worst_slack -max

set lines [list "Clocks of $level, mode $mode, corner $corner" \
    "netlists: [expr {$level eq $top_level ? "$top_netlist, $engine_netlist" : $engine_netlist}]" \
    "parasitics: [expr {$parasitics eq "none" ? "none (wires not counted)" : $spefs}]" \
    "constraints: $sdc" ""]

# Arrival at the rising-edge sinks of each clock, late (setup) arrivals
# from the clock port, with the early mean beside them. The top's own
# registers, each engine copy and the SRAMs' two clock pins are listed
# apart, so that the top's tree can be held against the engines' internal
# latency and the SRAM pins.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set sinks_of {}
lappend lines "Clock arrival at the sinks (ns)"
set table [list [list clock sinks count min mean max skew early_mean]]
foreach clock $clocks {
    set sinks [clock_sinks $clock]
    dict set sinks_of $clock $sinks
    if {![dict size $sinks]} {
        fail "$clock reaches no register"
    }
    foreach group [lsort -dictionary [dict keys $sinks]] {
        set late [lmap times [dict values [dict get $sinks $group]] { lindex $times 1 }]
        set early [lmap times [dict values [dict get $sinks $group]] { lindex $times 0 }]
        lassign [statistics $late] minimum mean maximum
        lappend table [list $clock $group [llength $late] [format %.3f $minimum] [format %.3f $mean] \
            [format %.3f $maximum] [format %.3f [expr {$maximum - $minimum}]] [format %.3f [lindex [statistics $early] 1]]]
    }
}
lappend lines {*}[aligned $table]
foreach clock $clocks {
    set falling 0
    foreach pin [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![string match $sram_cells [get_property [$pin instance] ref_name]]} {
            incr falling
        }
    }
    if {$falling} {
        lappend lines "$clock: $falling registers on the falling edge, not listed"
    }
}

# Each engine copy's clock pins as the top's tree reaches them, and the
# engine's own insertion delay behind them
if {$level eq $top_level} {
    set table [list [list clock engine pins pin_min pin_max internal_mean]]
    foreach clock $clocks {
        set sinks [dict get $sinks_of $clock]
        foreach engine $engines {
            set net [get_nets -quiet $engine/$clock]
            set arrivals {}
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
                lappend arrivals [get_property $pin arrival_max_rise]
            }
            if {![llength $arrivals] || ![dict exists $sinks $engine]} {
                fail "$clock does not reach the registers of $engine"
            }
            lassign [statistics $arrivals] minimum mean maximum
            set registers [lindex [statistics [lmap times [dict values [dict get $sinks $engine]] { lindex $times 1 }]] 1]
            lappend table [list $clock $engine [llength $arrivals] [format %.3f $minimum] [format %.3f $maximum] \
                [format %.3f [expr {$registers - $maximum}]]]
        }
    }
    lappend lines "" "Engine clock pins as the top's tree reaches them, and the late mean behind them (ns)" {*}[aligned $table]
}

# Mean and skew of clk's late arrival at the level's own registers, engine
# copies and SRAMs apart, against their limits
set over_target {}
if {$corner eq $limit_corner && [dict size $limits]} {
    if {![dict exists $sinks_of clk] || ![dict exists [dict get $sinks_of clk] $level]} {
        fail "clk reaches no register of $level, so its limits can't be checked"
    }
    set late [lmap times [dict values [dict get $sinks_of clk $level]] { lindex $times 1 }]
    set early [lmap times [dict values [dict get $sinks_of clk $level]] { lindex $times 0 }]
    lassign [statistics $late] minimum mean maximum
    if {$mean_of eq "midpoint"} {
        set mean [expr {($mean + [lindex [statistics $early] 1]) / 2.0}]
    }
    set measured [dict create mean $mean skew [expr {$maximum - $minimum}]]
    set table [list {figure value limit result}]
    dict for {figure limit} $limits {
        set value [dict get $measured $figure]
        set result [expr {$value > $limit ? "FAIL" : "pass"}]
        lappend table [list $figure [format %.3f $value] $limit $result]
        if {$value > $limit} {
            lappend over_target "clk $figure at the registers of $level [format %.3f $value] ns, above the limit of $limit ns"
        }
    }
    lappend lines "" "Limits on clk's arrival at the registers of $level, [llength $late] registers, mean of the $mean_of arrival, skew of the late (ns)" {*}[aligned $table]
}

# Clock-path slew: every pin of the clock network, buffers, gates and
# clock pins alike, against the SDC's limits that reach clock pins
set written [read [set stream [open $output/$run.sdc]]]
close $stream
set design_limit ""
set clock_limits {}
foreach line [split $written "\n"] {
    if {[regexp {^set_max_transition (\S+) \[current_design\]} $line -> value]} {
        set design_limit $value
    } elseif {[regexp {^set_max_transition -clock_path (\S+) (.*)$} $line -> value objects]} {
        foreach clock $clocks {
            if {[string match "*\{$clock\}*" $objects] || [string match "* $clock" " $objects"]} {
                dict set clock_limits $clock $value
            }
        }
    } elseif {[string match set_max_transition* $line]} {
        fail "unparsed slew limit in the constraints as read: $line"
    }
}

set worst {}
set over {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    foreach clock $pin_clocks {
        if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slew [get_full_name $pin]]
        }
    }
    set limits [lmap clock $pin_clocks { expr {[dict exists $clock_limits $clock] ? [dict get $clock_limits $clock] : ""} }]
    lappend limits $design_limit
    set limits [lsearch -all -inline -not $limits ""]
    if {[llength $limits] && $slew > [tcl::mathfunc::min {*}$limits]} {
        lappend over "[get_full_name $pin] [format %.3f $slew] ns, limit [tcl::mathfunc::min {*}$limits] ns"
    }
}

set table [list {clock worst pin clock_path_limit design_limit}]
foreach clock $clocks {
    if {![dict exists $worst $clock]} {
        fail "no clock network found for $clock"
    }
    lassign [dict get $worst $clock] slew pin
    set limit [expr {[dict exists $clock_limits $clock] ? [dict get $clock_limits $clock] : "none"}]
    lappend table [list $clock [format %.3f $slew] $pin $limit [expr {$design_limit eq "" ? "none" : $design_limit}]]
}
lappend lines "" "Clock-path slew (ns)" {*}[aligned $table]
lappend lines "pins over a limit: [llength $over]" {*}[lrange $over 0 19]

set stream [open $output/$run.txt w]
puts $stream [join $lines "\n"]
close $stream
foreach message $over_target {
    puts "FAIL: $message"
}
if {[llength $over]} {
    fail "[llength $over] clock pins over the SDC's slew limit, first [lindex $over 0]"
}
if {[llength $over_target]} {
    exit 1
}
puts "$run: written to $output/$run.txt"
