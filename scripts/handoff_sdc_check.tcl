# A hand-off SDC read in a session of its own with nothing but the kit's
# cells, the level's netlist and, for the top, the engine's and SRAMs' views

source [file join [file dirname [info script]] timing_design.tcl]

set level [setting HANDOFF_LEVEL waal_fex]
set corner [setting HANDOFF_CORNER ss_100C_1v60]
set netlist [setting HANDOFF_NETLIST build/handoff/signed/netlist/$level.v]
set views [setting HANDOFF_VIEWS ""]
set sdc [setting HANDOFF_SDC build/handoff/signed/sdc/${level}_func_$corner.sdc]

# Kit cells of the corner, the macros' views and the netlist
if {![dict exists $corner_libraries $corner]} {
    fail "unknown corner $corner"
}
foreach lib [concat [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libraries $corner]] $views] {
    require_file $lib "timing view"
    read_liberty $lib
}
require_file $netlist "netlist"
read_verilog $netlist
if {![link_design $level]} {
    fail "$level does not link from $netlist"
}

# The SDC may read no file besides itself: the sign-off helper, for one,
# is not part of the kit.
require_file $sdc "hand-off SDC"
proc source {args} {
    error "reads another file ([lindex $args end])"
}
rename sta::include_file sta::handoff_include_file
proc sta::include_file {filename echo verbose} {
    if {$filename ne [file nativename $::sdc]} {
        error "reads another file ($filename)"
    }
    sta::handoff_include_file $filename $echo $verbose
}

# Every command is read. A clean file prints nothing, so every line that
# the reading prints is kept as a fault.
set sta_continue_on_error 1
set result [sta::with_output_to_variable messages [list read_sdc $sdc]]
if {$result ne ""} {
    append messages "\nError: $result"
}
set faults {}
foreach line [split $messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend faults $line
    }
}

# Clocks, loops and constrained endpoints, the spare flops' tied clocks
# apart. In func the reset ports have no input delay, only a bound from the
# port, so missing input delays are not counted.
if {![llength [all_clocks]]} {
    lappend faults "no clock is defined"
}
set result [sta::with_output_to_variable report {
    check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
set kept [without_tied_spares $report]
if {$result ne "1" && ([llength $kept] || ($result ne "0" && $result ne ""))} {
    lappend faults "check_setup: [expr {$result eq "0" ? "not clean" : $result}]"
}
foreach {header pins} $kept {
    foreach line [concat [list $header] $pins] {
        lappend faults "check_setup: $line"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 39] {
        puts $fault
    }
    if {[llength $faults] > 40} {
        puts "... [expr {[llength $faults] - 40}] more"
    }
    fail "$sdc: [llength $faults] warnings or errors"
}
puts "PASS: $sdc reads alone ([llength [all_clocks]] clocks, no warning)"
