# Loading of one level or both levels flat for the project's own timing scripts

set corner_libraries {
    ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
    tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
    ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}

set sram_cells sky130_sram_*

# Physical cells that have no timing view and are left as black boxes
set physical_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The top level, and the path of the base's core inside it: a derivative
# top wraps the core, so its engines and SRAMs carry that path first
set top_level [setting TIMING_TOP waal_fex]
set core_path [setting TIMING_CORE_PATH ""]
set engines [lmap index {0 1 2 3} { string cat $core_path u_engine$index }]

proc require_file {path what} {
    if {![file readable $path]} {
        fail "$what $path is missing"
    }
}

# Kit cells of the corner and the SRAM view. The SRAM view is typical only
# and stands in at every corner, under the SDC's extra derate.
proc load_libraries {corner sram_view} {
    global corner_libraries
    if {![dict exists $corner_libraries $corner]} {
        fail "unknown corner $corner, expected one of [dict keys $corner_libraries]"
    }
    set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libraries $corner]
    require_file $cells "cell library"
    read_liberty $cells
    if {$sram_view ne ""} {
        require_file $sram_view "SRAM timing view"
        read_liberty $sram_view
    }
}

# Netlists, linked under the given top. With the top, every engine copy must
# come from the engine's netlist: an engine left as a black box would hide
# all of its paths without an error.
proc load_netlists {top netlists} {
    global engines physical_cells
    foreach netlist $netlists {
        require_file $netlist "netlist"
        read_verilog $netlist
    }
    if {![link_design $top]} {
        fail "$top does not link from $netlists"
    }
    if {$top eq $::top_level} {
        foreach engine $engines {
            set cell [get_cells -quiet $engine]
            if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
                fail "$engine is not linked as the engine's netlist"
            }
        }
    }

    set unknown {}
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical]} continue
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
}

# SPEF path of a level at a corner: the word CORNER in the path is replaced
proc corner_path {path corner} {
    string map [list CORNER $corner] $path
}

# Parasitics of the top and of every engine copy, or none for a level whose
# SPEF is given as "none". Every driver that has a load in a level whose
# SPEF was read must be annotated, or the run fails.
proc read_parasitics {top top_spef engine_spef report} {
    global engines
    set scopes {}
    if {$top_spef ne "none"} {
        require_file $top_spef "SPEF"
        if {![read_spef $top_spef]} {
            fail "$top_spef could not be read"
        }
        dict set scopes $top $top_spef
    }
    if {$engine_spef ne "none"} {
        require_file $engine_spef "SPEF"
        if {$top eq $::top_level} {
            foreach engine $engines {
                if {![read_spef -path $engine $engine_spef]} {
                    fail "$engine_spef could not be read for $engine"
                }
                dict set scopes $engine $engine_spef
            }
        } else {
            if {![read_spef $engine_spef]} {
                fail "$engine_spef could not be read"
            }
            dict set scopes $top $engine_spef
        }
    }
    if {![dict size $scopes]} {
        return "none"
    }
    check_annotation $scopes $report
    return "spef"
}

# The scope of a driver: the engine copy that holds it, else the top
proc driver_scope {name top} {
    global engines
    if {$top eq $::top_level} {
        foreach engine $engines {
            if {[string match $engine/* $name]} {
                return $engine
            }
        }
    }
    return $top
}

proc has_load {driver} {
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $driver]]} {
        set net [get_nets -quiet $driver]
    } else {
        return 1
    }
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    expr {[llength $others] > 1}
}

proc check_annotation {scopes report} {
    set top [current_design]
    report_parasitic_annotation -report_unannotated > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream

    # Unannotated drivers are listed one to a line, and partly annotated
    # ones with their unannotated loads indented below them.
    set section ""
    set missing {}
    foreach line $lines {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section whole
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> driver]} {
            if {$section eq ""} {
                fail "unexpected line in $report: $line"
            }
            set scope [driver_scope $driver $top]
            if {![dict exists $scopes $scope]} continue
            if {$section eq "partial" || [has_load $driver]} {
                dict lappend missing $scope "$driver ($section)"
            }
        } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
            continue
        } else {
            fail "unexpected line in $report: $line"
        }
    }
    if {[dict size $missing]} {
        dict for {scope drivers} $missing {
            puts "unannotated in $scope ([dict get $scopes $scope]): [llength $drivers] drivers, first [lrange $drivers 0 4]"
        }
        fail "parasitics do not cover every loaded net, see $report"
    }
}

# Constraints as sign-off reads them: after the tree, so that the port
# budgets count from the mean clock arrival, with clocks propagated
proc read_constraints {sdc} {
    require_file $sdc "constraints"
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Clock pins of one clock's rising-edge registers and of the SRAMs, with
# their early and late arrival: {group {pin {early late}}}. Clock gates are
# no sinks and are left out. The groups are the top's own registers, each
# engine copy and the SRAMs' two clock pins.
proc clock_sinks {clock} {
    global sram_cells
    set top [current_design]
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set gate 0
        foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend pins $pin
        }
    }
    foreach memory [get_cells -quiet -hierarchical -filter "ref_name =~ $sram_cells"] {
        foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
            if {[sta::is_clock $pin] && $clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
                lappend pins $pin
            }
        }
    }

    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        if {[string match $sram_cells [get_property [$pin instance] ref_name]]} {
            set group "SRAM [lindex [split $name /] end]"
        } else {
            set group [driver_scope $name $top]
        }
        dict set found $group $name [list $early $late]
    }
    return $found
}

# Rows of a table with their columns lined up
proc aligned {rows} {
    set widths {}
    foreach row $rows {
        foreach cell $row index [lsearch -all $row *] {
            if {[llength $widths] <= $index} {
                lappend widths 0
            }
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        }
    }
    lmap row $rows {
        string trimright [join [lmap cell $row width [lrange $widths 0 [expr {[llength $row] - 1}]] { format %-*s $width $cell }] "  "]
    }
}

# Minimum, mean and maximum of a list
proc statistics {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Pins of check_setup's report without the spare flops' clocks, which are
# tied low on purpose: {HEADER {PIN ...} ...}, a group left empty dropped
proc without_tied_spares {report} {
    set groups {}
    foreach line [split [string trim $report] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            lappend groups $line {}
            continue
        }
        set pin [get_pins -quiet [string trim $line]]
        if {$pin ne "" && [string match spare_* [get_full_name $pin]]} {
            set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $drivers] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $drivers]] name] eq "sky130_fd_sc_hd__conb_1"} continue
        }
        lset groups end [concat [lindex $groups end] [list $line]]
    }
    set kept {}
    foreach {header pins} $groups {
        if {[llength $pins] || ![string match "*unclocked*" $header]} {
            lappend kept $header $pins
        }
    }
    return $kept
}

