# SRAM paths of the routed top, one mode, corner and SRAM view a session

source [file join [file dirname [info script]] timing_design.tcl]

set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER ss_100C_1v60]
set output [setting TIMING_OUT build/sram_sensitivity]
set label [setting SRAM_LABEL unscaled]
set top_netlist [setting TOP_NETLIST build/$top_level/final/$top_level.v]
set top_spef [corner_path [setting TOP_SPEF build/signoff/$top_level/parasitics/CORNER.spef] $corner]
set sram_view [setting SRAM_VIEW build/waal_fex/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set sdc [setting TIMING_SDC constraints/$top_level/$mode.sdc]
set run ${label}_${mode}_$corner
file mkdir $output

# The engines' views are named by the corner's process letters (ss, tt, ff).
set engine_view [string map [list CORNER [lindex [split $corner _] 0]] \
    [setting ENGINE_VIEW build/cluster_engine/abstract/cluster_engine_CORNER.lib]]

# Design: the top's own cells from its netlist, the engines by their views,
# as the top's sign-off times them
load_libraries $corner $sram_view
require_file $engine_view "engine timing view"
read_liberty $engine_view
require_file $top_netlist "netlist"
read_verilog $top_netlist
if {![link_design $top_level]} {
    fail "$top_level does not link from $top_netlist"
}
foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "cluster_engine" || [get_property $cell liberty_cell] eq "NULL"} {
        fail "$engine is not linked to the engine's view $engine_view"
    }
}
set unknown {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance liberty_cell] ne "NULL"} continue
    set reference [get_property $instance ref_name]
    set physical 0
    foreach pattern $physical_cells {
        if {[string match $pattern $reference]} {
            set physical 1
        }
    }
    if {!$physical} {
        dict incr unknown $reference
    }
}
if {[dict size $unknown]} {
    fail "cells without a timing view: $unknown"
}
set parasitics [read_parasitics $top_level $top_spef none $output/$run.annotation.rpt]
read_constraints $sdc

set srams [get_cells -hierarchical -filter "ref_name =~ $sram_cells"]
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs found, expected 8"
}

# Path groups by SRAM pin: the column bus written at port 0, the read
# address and select at port 1, and the read data of either port
set groups {
    write    to   {din0 addr0 wmask0 csb0 web0}
    request  to   {addr1 csb1}
    read     from {dout0 dout1}
}

# Every pin of a group that has a net: a data pin left open is no path
proc group_pins {buses} {
    global srams
    set pins {}
    foreach memory $srams {
        foreach bus $buses {
            foreach pin [get_pins -quiet [get_full_name $memory]/$bus*] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq "" || $net eq "NULL"} continue
                set others [get_pins -quiet -of_objects $net]
                if {[llength $others] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Worst slack of each group, setup and hold, with the number of endpoints
# timed. A group with connected pins and no timed path fails the run.
set rows {}
set misses {}
foreach {group direction buses} $groups {
    set pins [group_pins $buses]
    if {![llength $pins]} {
        fail "no connected SRAM pin in group $group ($buses)"
    }
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -$direction $pins -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst ""
        set count 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} continue
            incr count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
            }
        }
        if {$count == 0} {
            lappend misses "FAIL: $run: no timed $check path in group $group ($buses)"
            continue
        }
        lappend rows [list $label $mode $corner $group $check $count [format %.3f $worst] $start $end]
    }
}
set stream [open $output/$run.slack w]
puts $stream [join [lmap row $rows { join $row "\t" }] "\n"]
close $stream

# Worst paths in full, for the record
report_checks -from $srams -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 > $output/$run.rpt
report_checks -to $srams -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 >> $output/$run.rpt
report_checks -from $srams -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3 >> $output/$run.rpt
report_checks -to $srams -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3 >> $output/$run.rpt

# SRAM pins as the routed top drives and loads them: the slew at each
# clock and input pin and the total load on each read data pin. Pins held
# by a tie cell and outputs without a load are left out.
set figures {}
foreach memory $srams {
    foreach pin [get_pins -of_objects $memory] {
        set bus [regsub {\[.*} [get_property $pin lib_pin_name] {}]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        set others [get_pins -quiet -of_objects $net]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $others] < 2} continue
        if {[llength $drivers] == 1 && [string match *__conb_* [get_property [$drivers instance] ref_name]]} continue
        if {[get_property $pin direction] eq "input"} {
            set kind [expr {[string match clk* $bus] ? "clock_slew" : "input_slew"}]
            set value [get_property $pin slew_max]
        } else {
            set kind output_load
            set value [expr {[sta::Net_capacitance $net [lindex [sta::scenes] 0] max] * 1e12}]
        }
        if {![string is double -strict $value]} {
            fail "no figure for [get_full_name $pin] ($kind)"
        }
        lappend figures [list $corner $kind [get_full_name $pin] [format %.5f $value]]
    }
}
set stream [open $output/$run.pins w]
puts $stream [join [lmap row $figures { join $row "\t" }] "\n"]
close $stream

foreach row $rows {
    puts [join $row "  "]
}
if {[llength $misses]} {
    puts [join $misses "\n"]
    exit 1
}
