# Flat timing of the top and its four engines, one mode and corner a session

source [file join [file dirname [info script]] timing_design.tcl]
source [file join [file dirname [info script]] engine_boundary.tcl]

set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER ss_100C_1v60]
set output [setting TIMING_OUT build/flat]
set top_netlist [setting TOP_NETLIST build/$top_level/final/$top_level.v]
set engine_netlist [setting ENGINE_NETLIST build/cluster_engine/final/cluster_engine.v]
set top_spef [corner_path [setting TOP_SPEF build/signoff/$top_level/parasitics/CORNER.spef] $corner]
set engine_spef [corner_path [setting ENGINE_SPEF build/signoff/cluster_engine/parasitics/CORNER.spef] $corner]
set sram_view [setting SRAM_VIEW build/waal_fex/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set sdc [setting TIMING_SDC constraints/$top_level/$mode.sdc]
set budgets [port_budgets [setting ENGINE_BUDGETS signoff/cluster_engine.common.toml]]
set run ${mode}_$corner
file mkdir $output
set started [clock seconds]

# Design, parasitics and constraints
load_libraries $corner $sram_view
load_netlists $top_level [list $engine_netlist $top_netlist]
set parasitics [read_parasitics $top_level $top_spef $engine_spef $output/$run.annotation.rpt]
read_constraints $sdc

# The block's port budgets count from the mean clock arrival at the top's
# own registers, as its sign-off counts them, where the engines show only
# their views. The SDC's helper here takes the mean over the engines'
# registers too, which moved the ports by 0.16 ns at ss in run 06. So each
# delay given from an engine's register is given again from the top's
# register nearest the top's own mean.
write_sdc $output/$run.read.sdc
set stream [open $output/$run.read.sdc]
set read_lines [split [read $stream] "\n"]
close $stream
set referenced [llength [lsearch -all $read_lines *-reference_pin*]]
set core_pattern [string map {. \\.} $core_path]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set sinks [clock_sinks $clock]
    if {![dict exists $sinks $top_level]} continue
    set top_sinks [dict get $sinks $top_level]
    set sum 0.0
    dict for {sink times} $top_sinks {
        set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
    set mean [expr {$sum / [dict size $top_sinks]}]
    set nearest ""
    dict for {sink times} $top_sinks {
        set gap [expr {abs(([lindex $times 0] + [lindex $times 1]) / 2.0 - $mean)}]
        if {$nearest eq "" || $gap < $best} {
            set nearest $sink
            set best $gap
        }
    }
    foreach line $read_lines {
        if {![regexp [format {^set_(input|output)_delay .* -clock \[get_clocks \{%s\}\] .*-reference_pin \[get_pins \{(%su_engine[^\}]*)\}\]} $clock $core_pattern] $line -> direction old]} continue
        eval [string map [list "\{$old\}" "\{$nearest\}"] $line]
    }
}
if {$referenced == 0} {
    fail "no port delay of the top is given from a reference register, so the reference was not read"
}
write_sdc $output/$run.sdc
set stream [open $output/$run.sdc]
set written [read $stream]
close $stream

# A reference left inside an engine means that the pattern above missed
# the engines' names
foreach engine $engines {
    if {[string first "-reference_pin \[get_pins \{$engine/" $written] >= 0} {
        fail "a port delay still counts from a register of $engine"
    }
}
set references {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set pattern [format {set_input_delay \S+ -clock \[get_clocks \{%s\}\] -max (?:-add_delay )?-reference_pin \[get_pins \{(\S+)\}\]} $clock]
    if {![regexp $pattern $written -> pin]} {
        set pin ""
    }
    set top_mean ""
    set sinks [clock_sinks $clock]
    if {[dict exists $sinks $top_level]} {
        set sum 0.0
        dict for {sink times} [dict get $sinks $top_level] {
            set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
        }
        set top_mean [format %.3f [expr {$sum / [dict size [dict get $sinks $top_level]]}]]
    }
    if {$pin ne ""} {
        set latency [format %.3f [expr {([get_property [get_pins $pin] arrival_min_rise] + [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]]
        lappend references "$clock: port delays from $pin at $latency ns; the top's own registers average $top_mean ns (both midway between early and late)"
    } else {
        lappend references "$clock: port delays without a reference pin; the top's own registers average $top_mean ns"
    }
}

# Path reports
set header [list "Flat timing of $top_level, mode $mode, corner $corner" \
    "netlists: $top_netlist, $engine_netlist" \
    "parasitics: [expr {$parasitics eq "none" ? "none (wires not counted)" : "$top_spef, $engine_spef"}]" \
    {*}$references ""]
foreach {check side} {setup max hold min} {
    set report $output/$run.$check.rpt
    set stream [open $report w]
    puts $stream [join $header "\n"]
    close $stream
    report_checks -path_delay $side -format full_clock_expanded -group_path_count 5 -sort_by_slack \
        -fields {slew cap input_pin fanout} -digits 3 >> $report
}
check_setup -verbose > $output/$run.check.rpt

# Summary line: worst slack, total negative slack and failing endpoints
set figures [list $mode $corner $parasitics]
foreach side {max min} {
    lappend figures [format %.3f [worst_slack -$side]] [format %.3f [total_negative_slack -$side]] \
        [sta::endpoint_violation_count $side]
}
set stream [open $output/$run.summary w]
puts $stream [join $figures "\t"]
close $stream
set stream [open $output/$run.references w]
puts $stream [join [lmap line $references { string cat "$run " $line }] "\n"]
close $stream

# Engine port budgets, setup at the slow and typical corners, minimum
# delays at the fast one
set side [expr {[string match ff_* $corner] ? "min" : "max"}]
set rows [engine_boundary $budgets $mode $side $output/$run.sdc]
set stream [open $output/$run.boundary w]
foreach row $rows {
    puts $stream [join $row "\t"]
}
close $stream

puts "$run: setup [lrange $figures 3 5], hold [lrange $figures 6 8], parasitics $parasitics, [expr {[clock seconds] - $started}] s"

# A failing endpoint, or an engine port group over its budget, fails the run
# once every report is written
set misses {}
foreach {side name} {max setup min hold} index {5 8} {
    set count [lindex $figures $index]
    if {$count > 0} {
        lappend misses "FAIL: $run: $count $name endpoints miss, worst [lindex $figures [expr {$index - 2}]] ns"
    }
}
# The release's margins: setup at the slow corner, hold at the fast one
set setup_margin [setting FLAT_SETUP_MIN ""]
set hold_margin [setting FLAT_HOLD_MIN ""]
foreach {name limit index corners} [list setup $setup_margin 3 ss_* hold $hold_margin 6 ff_*] {
    if {$limit eq "" || ![string match $corners $corner]} continue
    if {![string is double -strict $limit]} {
        fail "the $name margin $limit is not a number"
    }
    if {[lindex $figures $index] < $limit} {
        lappend misses "FAIL: $run: $name [lindex $figures $index] ns, below the margin of $limit ns"
    }
}
foreach row $rows {
    lassign $row row_mode label row_side budget figure margin pin
    if {[string is double -strict $margin] && $margin < 0} {
        lappend misses "FAIL: $run: $label $row_side: flat $figure ns against the budget $budget ns ($pin)"
    }
}
if {[llength $misses]} {
    puts [join $misses "\n"]
    exit 1
}
