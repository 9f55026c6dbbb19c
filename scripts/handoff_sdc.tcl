# Hand-off constraints of one level, mode and corner that stand alone
#
# The committed SDC counts its port delays from a register that sign-off's
# helper picks near the mean clock arrival. We read it as sign-off's timing
# does (openroad, sign-off's export of the layout and its extraction), write
# it out with every sourced file expanded, and turn each reference into that
# register's clock arrival: late for a maximum delay and early for a minimum
# one, as the timer applies a reference pin.

source [file join [file dirname [info script]] timing_design.tcl]

set level [setting HANDOFF_LEVEL $top_level]
set mode [setting HANDOFF_MODE func]
set corner [setting HANDOFF_CORNER ss_100C_1v60]
set database [setting HANDOFF_DB build/signoff/$level/layout/final.odb]
set spef [corner_path [setting HANDOFF_SPEF build/signoff/$level/parasitics/CORNER.spef] $corner]
set sdc [setting HANDOFF_SDC_SOURCE constraints/$level/$mode.sdc]
set views [setting HANDOFF_VIEWS ""]
set output [setting HANDOFF_OUT build/handoff-sdc/${level}_${mode}_$corner.sdc]
set commit [setting HANDOFF_COMMIT unknown]

# Reasons of the exceptions, which the written file would otherwise lose
# with the comments of its sources. An exception without one stops the run.
set reasons {
    {^set_case_analysis }
    {Mode: scan_en and test_mode are held at 0 in func (scan off, reset synchronizers in use) and at 1 in shift.}
    {^set_max_delay -ignore_clock_latency -from \[get_clocks \{(clk|ring_clk)\}\] -to \[get_clocks \{(clk|ring_clk)\}\] 12\.5000$}
    {clk and ring_clk are asynchronous. Every path between them ends at a two-stage synchronizer or at a register that loads only after a synchronized handshake, so it is bounded to one core period without the clock latencies.}
    {^set_false_path -hold -from \[get_clocks \{(clk|ring_clk)\}\] -to \[get_clocks \{(clk|ring_clk)\}\]$}
    {Unrelated clock edges define no hold check between clk and ring_clk.}
    {^set_max_delay -ignore_clock_latency -from \[list \[get_ports \{ring_rst_n\}\] \[get_ports \{rst_n\}\]\] 12\.5000$}
    {The resets assert asynchronously and are released through synchronizers on their own clock, so each reset port is bounded to one core period.}
    {^set_false_path -hold -from \[list \[get_ports \{ring_rst_n\}\] \[get_ports \{rst_n\}\]\]$}
    {No clock edge defines a hold check for an asynchronous reset input.}
}
lappend reasons \
    [format {^set_timing_derate -cell_delay -(early 0\.9000|late 1\.1000) \[get_cells \{%su_sram\d\.u_macro\}\]$} [string map {. \\.} $core_path]] \
    {The SRAMs have a typical-only timing view, so they take a 10% derate, twice that of the other cells.}

# Comment lines of at most 78 characters
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [split $text] {
        if {[string length "$line $word"] > 78} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line
    join $lines "\n"
}

set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_clock_groups set_logic_zero set_logic_one set_timing_derate}

# Kit cells of the corner and the level's macros
set corner_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libraries $corner]
foreach lib [concat [list $corner_lib] $views] {
    require_file $lib "timing view"
    read_liberty $lib
}

# Layout and parasitics as sign-off's timing reads them
require_file $database "database"
read_db $database
require_file $spef "SPEF"
read_spef $spef

# Constraints after the tree, clocks propagated
require_file $sdc "constraints"
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
file mkdir [file dirname $output]
write_sdc -digits 4 $output.raw

# Commands of the written file, each on one line
set stream [open $output.raw]
set commands {}
set command ""
foreach line [split [read $stream] "\n"] {
    if {[string index $line end] eq "\\"} {
        append command [string trim [string range $line 0 end-1]] " "
        continue
    }
    append command [string trim $line]
    if {$command ne ""} {
        lappend commands $command
    }
    set command ""
}
close $stream

# Clock arrival of each reference pin, early and late
proc reference_arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "reference pin $name not found"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "reference pin $name has no clock arrival"
    }
    list $early $late
}

set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (-add_delay )?-reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$}
set written {}
set references {}
set explained {}
set folded 0
foreach command $commands {
    set name [lindex [split $command] 0]
    if {[string match "#*" $command]} continue

    # Port delays against a reference register
    if {[string match "*-reference_pin*" $command]} {
        if {![regexp $delay_pattern $command -> kind delay clock side add reference port]} {
            fail "can't fold the reference of: $command"
        }
        if {![dict exists $references $clock]} {
            dict set references $clock [list $reference {*}[reference_arrival $reference]]
        }
        lassign [dict get $references $clock] known early late
        if {$known ne $reference} {
            fail "$clock has two references, $known and $reference"
        }
        set arrival [expr {$side eq "max" ? $late : $early}]
        set value [expr {$kind eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend written [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $kind $value $clock $side $add $port]
        incr folded
        continue
    }

    # Exceptions with their reason, once for each kind
    if {$name in $exception_commands && ![regexp {^set_timing_derate -(early|late) [0-9.]+$} $command]} {
        set reason ""
        foreach {pattern text} $reasons {
            if {[regexp $pattern $command]} {
                set reason $text
                break
            }
        }
        if {$reason eq ""} {
            fail "no reason written for: $command"
        }
        if {$reason ni $explained} {
            lappend written "" [comment $reason]
            lappend explained $reason
        }
    }
    lappend written $command
}
if {$folded == 0} {
    fail "no port delay with a reference pin in $sdc"
}

# Header and file
set inputs [expr {$level eq $top_level ? "the kit's cells, the top's netlist and the engine's and SRAMs' timing views"
                                       : "the kit's cells and the engine's netlist"}]
set header [list "# Waal-FEX hand-off constraints of $level, mode $mode, corner $corner" "#" \
    [comment "Written by scripts/handoff_sdc.tcl at commit $commit from $sdc and the files it sources, on the routed layout as sign-off exported it, with its extraction at $corner. It reads with nothing but $inputs."] "#" \
    [comment "Clocks are propagated inside the block. Every port delay counts from the clock edge at the block's own clock pin. It is the budget plus the clock arrival at the register that sign-off counted the budget from, the one nearest the mean arrival over the level's registers. Maximum delays take its late arrival and minimum delays its early one, as the timer does with a reference pin, so the numbers hold at this corner only."]]
dict for {clock values} $references {
    lassign $values reference early late
    lappend header [format "#   %s: %s, early %.4f ns, late %.4f ns" $clock $reference $early $late]
}
lappend header "#" [comment [format "With the extraction of this corner the level's worst slack is %+.3f ns for setup and %+.3f ns for hold." [worst_slack -max] [worst_slack -min]]]
set stream [open $output w]
puts $stream [join $header "\n"]
puts $stream [join $written "\n"]
close $stream
file delete $output.raw
puts "$output: $folded port delays folded, references [dict keys $references]"
