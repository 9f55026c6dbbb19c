# Full scan by database edits: every flop is swapped for its scan twin after
# the floorplan, and the chains are stitched by location after global
# placement.

# Replace each flop by the sdf cell of the same function and drive, under
# the same name and on the same nets; the twin adds SCD and SCE. SCE joins
# scan_en at once, SCD stays open until the chains are stitched. The
# database swaps masters only between equal pin lists, so the instance is
# made anew.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> flop]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$flop]
        if {$twin eq "NULL" || $twin eq ""} {
            error "no scan twin for $master ([$inst getName])"
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"

    # Clock gates that synthesis inferred come with their test enable tied
    # low, which would hold their registers still during shift
    set opened 0
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SCE]
        set net [$test_enable getNet]
        if {$net eq $enable} continue
        $test_enable disconnect
        $test_enable connect $enable
        if {$net ne "NULL" && $net ne ""} {
            remove_unloaded_tie $net
        }
        incr opened
    }
    puts "scan: $opened inferred clock gates opened by scan_en"
}

# The port that clocks a flop, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock of [$inst getName] has no driver"
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && $iterm ne ""} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            error "clock of [$inst getName] passes [[$driver getMaster] getName]"
        }
        set net $next
    }
    error "clock of [$inst getName] is deeper than 16 cells"
}

# Stitch the scan flops of each clock into chains by location. chains maps
# a clock port to the scan port bits of its chains. The flops are cut into
# upright stripes of equal count, one a chain, so that the longest chain,
# which sets the shift time, is no longer than it must be. Each chain runs
# down the west half of its stripe and back up the east half, in rows of
# 20 um taken alternately west to east and east to west. Both ends of every
# chain then lie near the north edge, where the scan ports are, which keeps
# the port paths short. A chain never ends on a synchronizer's first stage,
# whose output would then be observed at a port straight from a crossing.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set band [expr {20 * [$block getDbUnitsPerMicron]}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        set scan_data [[$inst findITerm SCD] getNet]
        if {$scan_data ne "NULL" && $scan_data ne ""} continue
        dict lappend flops [clock_source $inst] $inst
    }
    dict for {clock members} $flops {
        if {![dict exists $chains $clock]} {
            error "scan flops on $clock, which has no chain"
        }
    }
    dict for {clock bits} $chains {
        set count [llength $bits]
        set by_x [lsort -integer -index 0 [lmap inst [dict get $flops $clock] {list [lindex [$inst getLocation] 0] $inst}]]
        set total [llength $by_x]
        set keyed {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set members [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
            set middle [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2}]
            foreach item $members {
                set inst [lindex $item 1]
                lassign [$inst getLocation] x y
                if {$x < $middle} {
                    set half 0
                    set row [expr {([$die yMax] - $y) / $band}]
                } else {
                    set half 1
                    set row [expr {($y - [$die yMin]) / $band}]
                }
                set along [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $chain $half $row $along $inst]
            }
        }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]]
        foreach bit $bits index [lsort -integer [lsort -unique [lmap item $ordered {lindex $item 0}]]] {
            set chain [lmap item $ordered {expr {[lindex $item 0] == $index ? [lindex $item 4] : [continue]}}]
            if {[llength $chain] > 1 && [string match *first_stage* [[lindex $chain end] getName]]} {
                set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
            }
            stitch_chain $chain scan_in\[$bit\] scan_out\[$bit\]
            puts "scan: chain $bit on $clock, [llength $chain] flops"
        }
    }
}

# Join one chain from its input port through the flops to its output port
proc stitch_chain {chain input output} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $input]
    set net [$in_term getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $input]
        $in_term connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL" || $net eq ""} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            $q connect $net
        }
    }

    # The port was tied low until now, through a buffer from a tie cell,
    # which now takes the chain's end instead. The end passes an AND with
    # scan_en, so that in functional mode the port is constant and carries
    # no path from the far end of the level.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] scan_out_gate_[string map {[ _ ] {}} $output]]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set net [odb::dbNet_create $block scan_out_gated_[string map {[ _ ] {}} $output]]
    [$gate findITerm X] connect $net
    set out_term [$block findBTerm $output]
    set driver ""
    foreach iterm [[$out_term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm A] eq ""} {
        error "$output is not driven through a buffer"
    }
    set tie [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
    remove_unloaded_tie $tie
}

# Remove a tie net that drives nothing any more, and its cell once unused
proc remove_unloaded_tie {net} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne ""} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Retime the scan chains of hardened blocks at this level. retimed maps a
# block's master to its clock pins, and each clock pin to the block's chain
# bits on that clock. A scan flop beside each scan port takes the chain
# between the port and the block's pin, so the port's budget covers only
# the short way to that flop, and the long wire to the block gets a whole
# clock period in every mode. Each flop adds one bit to its chain, is
# clocked like the chain, and holds its value in functional mode. The flops
# are returned fixed beside their ports, for placement to work around.
proc retime_block_chains {retimed} {
    set block [ord::get_db_block]
    set flop [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1]
    set enable [[$block findBTerm scan_en] getNet]
    set added {}
    dict for {master clocks} $retimed {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            dict for {clock_pin bits} $clocks {
                set clock [[$inst findITerm $clock_pin] getNet]
                foreach bit $bits {
                    lappend added [retime_scan_pin $inst scan_in\[$bit\] $flop $clock $enable]
                    lappend added [retime_scan_pin $inst scan_out\[$bit\] $flop $clock $enable]
                }
            }
        }
    }
    puts "scan: [llength $added] retiming flops beside the scan ports"
    return $added
}

# Remove the buffers and inverter pairs that synthesis put between a
# block's pin and its port, and join the pin to the port's net. The
# retiming flop takes their place.
proc strip_repeaters {iterm} {
    set previous [$iterm getInst]
    set net [$iterm getNet]
    set repeaters {}
    set inversions 0
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
        set next ""
        foreach term [$net getITerms] {
            if {[[$term getInst] getName] ne [$previous getName]} {
                set next [$term getInst]
            }
        }
        set master [[$next getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} $master -> clock kind]} {
            return
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        lappend repeaters $next [list $net]
        set output ""
        foreach term [$next getITerms] {
            set other [$term getNet]
            if {[$term isInputSignal] || [$term isOutputSignal]} {
                if {$other ne "NULL" && $other ne "" && [$other getName] ne [$net getName]} {
                    set output $other
                }
            }
        }
        if {$output eq ""} {
            return
        }
        set previous $next
        set net $output
    }
    if {[llength $repeaters] == 0 || $inversions % 2} {
        return
    }
    $iterm disconnect
    foreach {repeater inner} $repeaters {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy [lindex $inner 0]
    }
    $iterm connect $net
}

# Put one retiming flop between a block's scan pin and the port that its
# net reaches, in the top row beside the port
proc retime_scan_pin {inst pin flop clock enable} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm $pin]
    strip_repeaters $iterm
    set port_net [$iterm getNet]
    if {[llength [$port_net getBTerms]] != 1 || [llength [$port_net getITerms]] != 1} {
        error "[$inst getName]/$pin does not reach a port alone"
    }
    set port [lindex [$port_net getBTerms] 0]
    set name scan_retime_[string map {[ _ ] {}} [$port getName]]
    set retime [odb::dbInst_create $block $flop $name]
    set block_net [odb::dbNet_create $block ${name}_[string map {[ _ ] {}} $pin]]
    $iterm connect $block_net
    [$retime findITerm SCE] connect $enable
    [$retime findITerm CLK] connect $clock
    if {[$port getIoType] eq "INPUT"} {
        [$retime findITerm SCD] connect $port_net
        [$retime findITerm D] connect $block_net
        [$retime findITerm Q] connect $block_net
    } else {
        [$retime findITerm SCD] connect $block_net
        [$retime findITerm D] connect $port_net
        [$retime findITerm Q] connect $port_net
    }

    set box [[lindex [$port getBPins] 0] getBBox]
    set master [$retime getMaster]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
    $retime setLocation $x $y
    $retime setPlacementStatus FIRM
    return $retime
}
