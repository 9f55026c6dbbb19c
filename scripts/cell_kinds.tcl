# Cells of a level by kind, from the step that made them.
# FLOW_BLOCK names the level, FLOW_STAGE the stage (default final, or synth
# for the synthesized netlist); FLOW_CASE may name a Tcl file that edits the
# design first (tests/cases).

source flow/lib/setup.tcl
source flow/lib/spares.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
load_design $stage
if {[info exists ::env(FLOW_CASE)]} {
    source $::env(FLOW_CASE)
}
set block_db [ord::get_db_block]

set failures 0
proc fail {text} {
    global failures
    incr failures
    if {$failures <= 40} {
        puts "FAIL $text"
    }
}

# Limits on some kinds, from the environment; empty sets none
set limits {}
foreach {key variable} {clock_tree TREE_BUFFERS_MAX hold HOLD_BUFFERS_MAX} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
    set limit $::env($variable)
    if {![string is digit -strict $limit]} {
        puts "FAIL unparsed limit $variable=$limit, expected a cell count"
        exit 1
    }
    dict set limits $key $limit
}

# Kinds in table order: key, label
set kinds {
    logic          "logic from synthesis"
    remapped       "logic rebuilt by timing repair"
    flops          "flops"
    clock_gates    "clock gates"
    retiming       "scan retiming flops"
    scan_gates     "scan output gates"
    ties           "tie cells"
    clock_tree     "clock tree buffers"
    placement      "global placement's repair buffers"
    design         "design repair buffers"
    ports          "port buffers"
    timing         "timing repair buffers"
    hold           "hold buffers"
    diodes         "antenna diodes"
    antenna        "antenna repeaters and loads"
    spares         "spare cells"
    spare_ties     "spare tie cells"
}

# Masters by function
set cell {^sky130_fd_sc_hd__}
set repeater "${cell}(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate4sd\[0-9\]|dlymetal6s\[0-9\]s|clkdlybuf4s\[0-9\]+)_\[0-9\]+$"
set gates "${cell}(a\[0-9\]\[0-9a-z\]*|o\[0-9\]\[0-9a-z\]*|nand\[2-4\]b{0,2}|nor\[2-4\]b{0,2}|and\[2-4\]b{0,2}|or\[2-4\]b{0,2}|xor\[23\]|xnor\[23\]|mux2i?|mux4|maj3|fa|ha|buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp)_\[0-9\]+$"
set flop_masters [expr {$stage eq "synth" ? "${cell}s?df\[a-z\]+_\[0-9\]+$" : "${cell}sdf\[a-z\]+_\[0-9\]+$"}]

# Rules: kind, name, master. Every cell must match exactly one. The names
# are those that each step gives its cells: synthesis numbers its gates
# (_123_) and keeps register and clock gate names from the source, the
# flow's scan edits name their own, the tree builder names its buffers
# after the clock net (and may size them to plain buffers), the designed
# trunks name theirs clock_*, and repair steps number theirs after a prefix.
set rules [list \
    logic       {^_[0-9]+_$}                                    $gates \
    remapped    {^remap[0-9]+$}                                 $gates \
    flops       {\$_S?DFFE?_[A-Z0-9]+_$}                        $flop_masters \
    clock_gates {(\.u_gate|^clockgate\$_[0-9]+)$}               "${cell}s?dlclkp_\[0-9\]+$" \
    retiming    {^scan_retime_scan_(in|out)_[0-9]+$}            "${cell}sdfxtp_\[0-9\]+$" \
    scan_gates  {^scan_out_gate_scan_out_[0-9]+$}               "${cell}and2_\[0-9\]+$" \
    ties        {^(_[0-9]+_|.+_[0-9]+)$}                        "${cell}conb_1$" \
    clock_tree  {^(clkbuf_(leaf_)?[0-9]+_.+|clock_[a-z_]+[0-9]*)$} "${cell}(clkbuf|clkinv|buf|clkdlybuf4s\[0-9\]+)_\[0-9\]+$" \
    rebuffer    {^rebuffer[0-9]+$}                              $repeater \
    design      {^(load_slew|max_cap|max_length|fanout|wire)[0-9]+$} $repeater \
    ports       {^(input|output)[0-9]+$}                        $repeater \
    timing      {^(split|clone)[0-9]+$}                         $repeater \
    hold        {^hold[0-9]+$}                                  $repeater \
    diodes      {^ANTENNA_[0-9]+$}                              "${cell}diode_2$" \
    antenna     {^(antbuf|antload)[0-9]+$}                      $repeater \
    spares      "^${spare_prefix}\[0-9\]+_\[a-z0-9_\]+_\[0-9\]+\$" "^([join [lsort -unique [concat {*}[lmap mix [spare_plan] {dict keys $mix}]]] |])\$" \
    spare_ties  "^${spare_prefix}\[0-9\]+_tie\$"                "^$spare_tie\$" \
]

# Clock nets: from each clock's source port through repeaters and clock
# gates, down to the registers and macro pins
set clock_nets {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block_db findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && $bterm ne "" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
}
if {[llength $pending] == 0} {
    fail "no clock reaches a port of $block"
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $repeater $master] && $pin eq "A"} {
            set output [expr {[string match *inv* $master] ? "Y" : "X"}]
        } elseif {[regexp {dlclkp_[0-9]+$} $master] && $pin eq "CLK"} {
            set output GCLK
        } else {
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL" && $next ne ""} {
            lappend pending $next
        }
    }
}

# Whether a net reaches a hardened block's scan pin, through up to 12
# repeaters: the wire from a scan port on the north edge to an engine can
# take seven or more after timing repair
proc reaches_scan_pin {net depth} {
    global repeater
    if {$net eq "NULL" || $net eq "" || $depth > 12} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^scan_(in|out)\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
                return 1
            }
            continue
        }
        if {![regexp $repeater [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
            if {![$other isInputSignal] && ![$other isOutputSignal]} continue
            set far [$other getNet]
            if {$far eq "NULL" || $far eq "" || [$far getName] eq [$net getName]} continue
            if {[reaches_scan_pin $far [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Classify
set apart [dict create taps 0 fill 0 decap 0 macros 0]
set counts [dict create]
foreach {key label} $kinds {
    dict set counts $key 0
}
set rebuffers {}
set first_repair ""
set others_on_clock {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr apart macros
        continue
    }
    if {[regexp "${cell}tapvpwrvgnd_1$" $master]} {
        dict incr apart taps
        continue
    }
    if {[regexp "${cell}fill_\[0-9\]+$" $master]} {
        dict incr apart fill
        continue
    }
    if {[regexp "${cell}decap_\[0-9\]+$" $master]} {
        dict incr apart decap
        continue
    }
    set matched {}
    foreach {kind name_rule master_rule} $rules {
        if {[regexp $name_rule $name] && [regexp $master_rule $master]} {
            lappend matched $kind
        }
    }
    if {[llength $matched] == 0} {
        fail "unclassified cell $name ($master)"
        continue
    }
    if {[llength $matched] > 1} {
        fail "cell $name ($master) fits [join $matched { and }]"
        continue
    }
    set kind [lindex $matched 0]

    # Tree buffers sit on clock nets, and other repeaters there are noted
    set on_clock 0
    if {[regexp $repeater $master]} {
        set input [[$inst findITerm A] getNet]
        set on_clock [expr {$input ne "NULL" && $input ne "" && [dict exists $clock_nets [$input getName]]}]
    }
    if {$kind eq "clock_tree"} {
        if {!$on_clock} {
            fail "tree buffer $name ($master) is on no clock net"
            continue
        }
    } elseif {$on_clock} {
        dict incr others_on_clock $kind
    }

    if {$kind eq "retiming" && ![reaches_scan_pin [[$inst findITerm Q] getNet] 0] \
        && ![reaches_scan_pin [[$inst findITerm SCD] getNet] 0]} {
        fail "retiming flop $name is beside no block's scan pin"
        continue
    }

    # Repair names share one counter, which runs on from stage to stage.
    # Global placement is the only step before the place stage that adds
    # buffers, and placement's repair then adds cells under other names, so
    # the rebuffers numbered below the first of those are global
    # placement's.
    if {$kind eq "rebuffer"} {
        regexp {[0-9]+$} $name number
        lappend rebuffers $number
        continue
    }
    if {$kind in {design ports timing hold remapped} || ($kind eq "ties" && ![regexp {^_[0-9]+_$} $name])} {
        regexp {[0-9]+$} $name number
        if {$first_repair eq "" || $number < $first_repair} {
            set first_repair $number
        }
    }
    dict incr counts $kind
}
foreach number $rebuffers {
    if {$first_repair eq "" || $number < $first_repair} {
        dict incr counts placement
    } else {
        dict incr counts timing
    }
}
if {[llength $rebuffers] && $first_repair eq "" && $stage ni {synth floorplan global_place}} {
    fail "rebuffers at $stage, but no cell of placement's repair to date them by"
}

# Table
set placed 0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {tap|decap} [$master getName]]} continue
    incr placed
}
set total 0
set table [expr {[info exists ::env(FLOW_CASE)] ? "/dev/null" : "$build/$stage/cell_kinds.txt"}]
set out [open $table w]
puts "cells of $block at $stage"
foreach {key label} $kinds {
    set count [dict get $counts $key]
    incr total $count
    puts [format "%-36s %7d" $label $count]
    puts $out "$key $count"
}
puts [format "%-36s %7d" "sum" $total]
puts [format "%-36s %7d" "placed cells" $placed]
puts $out "sum $total"
puts $out "placed $placed"
dict for {key count} $apart {
    puts [format "%-36s %7d" "apart: $key" $count]
    puts $out "$key $count"
}
close $out
dict for {kind count} $others_on_clock {
    puts "note: $count cells of kind $kind on clock nets"
}
if {$total != $placed} {
    fail "$total cells by kind against $placed placed cells"
}

if {[dict size $limits]} {
    puts "limits"
}
dict for {key limit} $limits {
    set label [dict get $kinds $key]
    set count [dict get $counts $key]
    puts [format "%-36s %7d  at most %d" $label $count $limit]
    if {$count > $limit} {
        fail "$label $count, above the limit of $limit"
    }
}

if {$failures} {
    puts "CELL COUNT FAILED: $failures"
    exit 1
}
puts "CELL COUNT PASSED"
