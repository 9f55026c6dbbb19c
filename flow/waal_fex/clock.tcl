# Top clock trees: clk comes in at the middle of the north edge, runs down
# the central SRAM gap to the spine and splits there into the engines'
# branch and two spine wires with taps; the tree builder makes the
# leaves below the taps and below the clock gates. ring_clk gets a tree of
# the tree builder, with a group buffer in front of its ungated registers.

source tools/hooks/clock.tcl

set buffer sky130_fd_sc_hd__clkbuf_16

# The balancing steps' stages each drive one buffer's input. A level may
# build them from a smaller buffer (balance_buffer).
if {![info exists balance_buffer]} {
    set balance_buffer $buffer
}
set leaf_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
source flow/lib/clock_trunk.tcl
set db [ord::get_db_block]

# Puts a buffer after a net's driver, or in front of some of its loads;
# returns the buffer's name
proc add_buffer {name location args} {
    global buffer
    set inst [get_full_name [insert_buffer -buffer_cell $buffer -location $location -buffer_name $name -net_name $name {*}$args]]
    lappend ::trunk_cells $inst
    return $inst
}

proc net_of {name} {
    output_net [[ord::get_db_block] findInst $name]
}

# Insertion delay behind an engine's clk pin, from its timing view
proc view_insertion {view} {
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
        error "no clock tree insertion in $view"
    }
    lindex [split $values ,] 3
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Clock arrival is judged on global routes: placement's estimate misses
# the trunk's long wires by a few tenths of a nanosecond
proc route_for_timing {} {
    global global_route_reserve global_route_args
    foreach {layer share} $global_route_reserve {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route {*}$global_route_args
    estimate_parasitics -global_routing
}

# Register clock pins below a clock net, through buffers and gates
proc registers_below {net} {
    set pins {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {__(clk)?buf_} $master]} {
            lappend pins {*}[registers_below [[$inst findITerm X] getNet]]
        } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
            lappend pins [get_pins [pin_name $iterm]]
        }
    }
    return $pins
}

# Clock gates at the centre of their registers. The placer leaves many of
# them by the spine, up to 800 um from their registers, and each such
# branch then needs buffers of its own along the way.
foreach gate [concat [gates_behind [[$db findBTerm clk] getNet]] [gates_behind [[$db findBTerm ring_clk] getNet]]] {
    move_instance $gate {*}[centroid [sinks_behind [output_net $gate]]]
}
detailed_placement

# Floorplan by query: the clk pin, the SRAM row and the gap below the pin,
# the engines and their clk pins, the spine between the two rows
lassign [port_position clk] pin_x pin_y
set sram_bottom 1e9
set west_edges {}
set east_edges {}
set engine_top 0
set engine_iterms {}
foreach inst [$db getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[string match sky130_sram* [$master getName]]} {
        set sram_bottom [expr {min($sram_bottom, [to_microns [$box yMin]])}]
        if {[to_microns [$box xMax]] <= $pin_x} { lappend west_edges [to_microns [$box xMax]] }
        if {[to_microns [$box xMin]] >= $pin_x} { lappend east_edges [to_microns [$box xMin]] }
    } else {
        set engine_top [expr {max($engine_top, [to_microns [$box yMax]])}]
        lappend engine_iterms [$inst findITerm clk]
    }
}
set gap_x [expr {([tcl::mathfunc::max {*}$west_edges] + [tcl::mathfunc::min {*}$east_edges]) / 2.0}]
set spine_y [expr {($engine_top + $sram_bottom) / 2.0}]
set trunk_cells {}

# Root below the pin, and its trunk down the gap to the spine, where it
# branches to the engines' buffer and the two spine buffers
set root [add_buffer clock_root [list $gap_x [expr {$pin_y - 10}]] -net clk]

# Engines' branch: from the foot of the trunk to a buffer between each pair
# of engines, which drives the two pins, so that no branch wire is longer
# than about 600 um and each pin sees a sharp edge, as the engine was
# closed with
set engine_iterms [lsort -real -index 0 [lmap iterm $engine_iterms { list [lindex [box_centre [$iterm getBBox]] 0] $iterm }]]
set engines [add_buffer clock_engines [list $gap_x [expr {$spine_y - 10}]] \
    -load_pins [lmap pair $engine_iterms { get_pins [pin_name [lindex $pair 1]] }]]
foreach {first second} $engine_iterms {
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
    add_buffer clock_engine_pair [list $x [expr {$engine_top + 15}]] \
        -load_pins [list [get_pins [pin_name [lindex $first 1]]] [get_pins [pin_name [lindex $second 1]]]]
}

# Spine taps, one for each SRAM: its slice runs between the middles of the
# gaps on either side, so that a macro's two clock pins and the registers
# beside them share a tap. The taps sit on the spine below the SRAMs'
# centres and are fed by one wire west and one east of the gap.
set srams {}
foreach inst [$db getInsts] {
    if {[string match sky130_sram* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend srams [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
    }
}
set srams [lsort -real -index 0 $srams]
set bounds {}
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
    lappend bounds [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
}
set sinks {}
foreach iterm [net_loads [net_of $root]] {
    if {[[$iterm getInst] getName] ne $engines} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    set x [lindex [box_centre [[$iterm getInst] getBBox]] 0]
    set slice 0
    foreach bound $bounds {
        if {$x > $bound} { incr slice }
    }
    lappend members($slice) $iterm
}

# A slice with under 100 registers joins its neighbour on the trunk's
# side, outer slices first: a tap with so few sinks would need a chain of
# stages to wait for the others
set order [lsort -real -decreasing -index 1 [lmap sram $srams slice [lsearch -all $srams *] {
    list $slice [expr {abs(([lindex $sram 0] + [lindex $sram 1]) / 2.0 - $gap_x)}] [expr {([lindex $sram 0] + [lindex $sram 1]) / 2.0 < $gap_x ? 1 : -1}]
}]]
foreach entry $order {
    lassign $entry slice distance step
    if {![info exists members($slice)] || $distance == [lindex $order end 1]} continue
    set registers 0
    foreach iterm $members($slice) {
        set inst [$iterm getInst]
        incr registers [expr {[is_clock_gate $inst] ? [llength [sinks_behind [output_net $inst]]] : 1}]
    }
    if {$registers < 100} {
        lappend members([expr {$slice + $step}]) {*}$members($slice)
        unset members($slice)
    }
}

# Each tap drives its clock gates and a group buffer in front of its
# ungated registers and SRAM pins, which stands in for a gate's delay, so
# that the tree builder sees the same kind of sink everywhere. Registers
# in the north margin above the SRAMs (the scan ports' retiming flops) get
# a group of their own there, so that only the group's input crosses the
# SRAM row: a tree that crosses it is wire-bound, sees the edge early at
# ss against the others and late at ff, and squeezes the scan inputs'
# window between setup and hold.
set sram_top 0
foreach inst [$db getInsts] {
    if {[string match sky130_sram* [[$inst getMaster] getName]]} {
        set sram_top [expr {max($sram_top, [to_microns [[$inst getBBox] yMax]])}]
    }
}
set taps {}
set groups {}
set tap_groups {}
set sides {west {} east {}}
foreach sram $srams slice [lsearch -all $srams *] {
    if {![info exists members($slice)]} continue
    set gates {}
    set parts {south {} north {}}
    foreach iterm $members($slice) {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend gates [get_pins [pin_name $iterm]]
        } else {
            set y [lindex [box_centre [$inst getBBox]] 1]
            dict lappend parts [expr {$y > $sram_top ? "north" : "south"}] $iterm
        }
    }
    set slice_groups {}
    dict for {part iterms} $parts {
        if {![llength $iterms]} continue
        set group [add_buffer clock_group_${part}_$slice [centroid [lmap iterm $iterms { $iterm getInst }]] \
            -load_pins [lmap iterm $iterms { get_pins [pin_name $iterm] }]]
        lappend groups $group
        lappend slice_groups $group
        lappend gates [get_pins $group/A]
    }
    set x [expr {([lindex $sram 0] + [lindex $sram 1]) / 2.0}]
    set inst [add_buffer clock_tap$slice [list $x $spine_y] -load_pins $gates]
    lappend taps $inst
    dict set tap_groups $inst $slice_groups
    dict lappend sides [expr {$x < $gap_x ? "west" : "east"}] [get_pins $inst/A]
}
dict for {side pins} $sides {
    add_buffer clock_spine_$side [list $gap_x [expr {$spine_y + 10}]] -load_pins $pins
}

# ring_clk's ungated registers get a group buffer too, so that its tree is
# balanced against its clock gates as clk's is
set ring_registers {}
foreach iterm [net_loads [[$db findBTerm ring_clk] getNet]] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend ring_registers $iterm
    }
}
lappend groups [add_buffer clock_ring_group [centroid [lmap iterm $ring_registers { $iterm getInst }]] \
    -load_pins [lmap iterm $ring_registers { get_pins [pin_name $iterm] }]]

# The trunk's nets: double width and spacing on met3 and met4
trunk_rule clock_trunk {met3 met4}
set trunk_nets [list [[$db findBTerm clk] getNet]]
foreach inst $trunk_cells {
    if {$inst ni [concat $taps $groups]} {
        lappend trunk_nets [net_of $inst]
    }
}
route_as_trunk $trunk_nets clock_trunk {met3 met4}
set_dont_touch [get_cells $trunk_cells]
detailed_placement

# Leaves: first the trees below the clock gates and group buffers, then
# those below the taps and the ring_clk port, which then see the time
# behind each gate
set gate_nets {}
set ring_nets {}
foreach inst [$db getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[[[$inst findITerm CLK] getNet] getName] eq "ring_clk"} {
        lappend ring_nets [$net getName]
    } else {
        lappend gate_nets [$net getName]
    }
}
# The leaves aim at 0.20 ns of slew at ss: sign-off holds register clock
# pins to 150 ps at tt, which is about 0.6 of the ss figure, and the tree
# builder's estimate fell about 15% short on a leaf of 30 registers.
set leaf_options [list -buf_list $leaf_buffers -sink_clustering_size 64 -sink_clustering_max_diameter 350 \
    -sink_buffer_max_cap_derate 1.0 -max_slew 0.20 -max_skew 0.3]
build_leaf_trees -clk_nets [concat $gate_nets $ring_nets [lmap inst $groups { [net_of $inst] getName }]] {*}$leaf_options
build_leaf_trees -clk_nets [concat [lmap inst $taps { [net_of $inst] getName }] ring_clk] {*}$leaf_options
repair_clock_nets

set_propagated_clock [all_clocks]

# Balance inside each tap: the tree builder counts the time behind the
# gates only in part, so a tap's group of ungated registers can see the
# edge well before its gated ones. A group that is early by 0.2 ns or more
# gets stages in front of its buffer, as a tap does below.
dict for {tap slice_groups} $tap_groups {
    foreach group $slice_groups {
        set group_pins($group) [registers_below [net_of $group]]
    }
}
for {set round 0} {$round < 3} {incr round} {
    route_for_timing
    set early {}
    dict for {tap slice_groups} $tap_groups {
        set grouped [concat {*}[lmap group $slice_groups { set group_pins($group) }]]
        set gated [lmap pin [registers_below [net_of $tap]] {
            if {$pin in $grouped} continue
            set pin
        }]
        if {![llength $gated]} continue
        foreach group $slice_groups {
            set lead [expr {[mean_arrival $gated] - [mean_arrival $group_pins($group)]}]
            if {$lead >= 0.2} {
                lappend early [list $group $lead]
            }
        }
    }
    puts "clock balance: groups earlier than their taps' gated registers: [lmap entry $early { format %.2f [lindex $entry 1] }]"
    if {![llength $early]} break
    unset_dont_touch [get_cells $trunk_cells]
    foreach entry $early {
        lassign $entry group lead
        lassign [box_centre [[$db findInst $group] getBBox]] x y
        for {set stage 0} {$stage < max(1, int($lead / 0.2))} {incr stage} {
            lappend trunk_cells [get_full_name [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $group/A] \
                -location [list [expr {$x - 10 - 6 * $stage}] $y] -buffer_name clock_group_delay -net_name clock_group_delay]]
        }
    }
    set_dont_touch [get_cells $trunk_cells]
    detailed_placement
}

# Balance between the taps: each tap's tree is balanced in itself, but the
# trees below the taps differ in depth with their gates' fanout. A tap
# whose registers see the edge early gets a stage in front of it until it
# comes within 0.2 ns of the latest tap. A lightly loaded clkbuf_16 adds
# about 0.2 ns at ss, so a tap gets as many stages as that divides into
# its lead. A level may bring its taps closer than 0.2 ns (tap_balance_within);
# the last stage then rounds the lead to the nearest stage.
set stage_delay 0.2
if {![info exists tap_balance_within]} {
    set tap_balance_within 0.2
}

foreach tap $taps {
    set tap_pins($tap) [registers_below [net_of $tap]]
}
for {set round 0} {$round < 3} {incr round} {
    route_for_timing
    set latest 0.0
    foreach tap $taps {
        set tap_edge($tap) [mean_arrival $tap_pins($tap)]
        set latest [expr {max($latest, $tap_edge($tap))}]
    }
    set early [lmap tap $taps { if {$latest - $tap_edge($tap) < $tap_balance_within} continue; set tap }]
    puts "clock balance: latest tap [format %.3f $latest] ns, earlier: [lmap tap $early { format %.2f [expr {$latest - $tap_edge($tap)}] }]"
    if {![llength $early]} break
    unset_dont_touch [get_cells $trunk_cells]
    foreach tap $early {
        lassign [box_centre [[$db findInst $tap] getBBox]] x y
        set stages [expr {max(1, int(($latest - $tap_edge($tap) - $tap_balance_within) / $stage_delay) + 1)}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            lappend trunk_cells [get_full_name [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $tap/A] \
                -location [list [expr {$x - 10 - 6 * $stage}] $y] -buffer_name clock_tap_delay -net_name clock_tap_delay]]
        }
    }
    set_dont_touch [get_cells $trunk_cells]
    detailed_placement
}

# Balance with the engines: an engine's registers see the edge at its pin's
# arrival plus the insertion that its timing view gives. The top's column
# bus and candidate registers, which exchange data with the engines, must
# not see it before them, since the candidates' budget has little to spare
# in flat timing, and may see it up to 0.35 ns after them, which the column
# bus's budget carries. The side that is early gets a stage at the foot of
# the trunk: the engines' branch, or the top's in front of both spine wires.
# Against sign-off's extraction this stage's global route read the exchange
# registers 0.2 ns late against the engines', so it aims 0.15 ns later.
set exchange_lag 0.15
set engine_insertion [view_insertion ${engine_views}_ss.lib]
set exchange_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[regexp "^[string map {. \\.} $::core_path]u_(column_bus_launch|candidate_sorter)\\." [get_full_name $pin]]} {
        lappend exchange_pins $pin
    }
}
for {set round 0} {$round < 4} {incr round} {
    route_for_timing
    set top_edge [mean_arrival $exchange_pins]
    set engine_edge [expr {[mean_arrival [get_pins ${::core_path}u_engine*/clk]] + $engine_insertion}]
    puts [format "clock balance: engines' registers %.3f ns, exchange registers %.3f ns at ss" $engine_edge $top_edge]
    if {$top_edge >= $engine_edge + $exchange_lag && $top_edge <= $engine_edge + $exchange_lag + 0.35} break
    if {$top_edge > $engine_edge + $exchange_lag} {
        set loads [get_pins $engines/A]
        set name clock_engine_delay
    } else {
        set loads [get_pins -of_objects [get_cells clock_spine_*] -filter "direction == input"]
        set name clock_top_delay
    }
    unset_dont_touch [get_cells $trunk_cells]
    lappend trunk_cells [get_full_name [insert_buffer -buffer_cell $balance_buffer -load_pins $loads \
        -location [list [expr {$gap_x - 10}] $spine_y] -buffer_name $name -net_name $name]]
    route_as_trunk [list [net_of [lindex $trunk_cells end]]] clock_trunk {met3 met4}
    set_dont_touch [get_cells $trunk_cells]
    detailed_placement
}
