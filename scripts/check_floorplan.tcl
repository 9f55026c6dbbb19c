# Holds a placed level and the flow's settings to the floorplan and scan targets.
# FLOW_BLOCK names the level, FLOW_STAGE the stage (default global_place);
# FLOW_CASE may name a Tcl file that edits the design first (tests/cases).

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "global_place"}]
load_design $stage
if {[info exists ::env(FLOW_CASE)]} {
    source $::env(FLOW_CASE)
}

set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set die [$block_db getDieArea]
set core [$block_db getCoreArea]

# Routing layers: the flow's top layer is the sign-off limit's
set limits [read [open signoff/$block.limits.toml]]
if {![regexp {top_layer = "([a-z0-9]+)"} $limits -> limit_layer]} {
    fail "no routing top_layer in signoff/$block.limits.toml"
} elseif {[lindex [split $routing_layers -] end] ne $limit_layer} {
    fail "routing layers $routing_layers, the limit is $limit_layer"
}

# Die area: the limit's goal
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> area_limit]} {
    fail "no die_area_um2 goal in signoff/$block.limits.toml"
} elseif {[um [$die dx]] * [um [$die dy]] > $area_limit} {
    fail "die area [format %.0f [expr {[um [$die dx]] * [um [$die dy]]}]] um2, the limit is [format %.0f $area_limit] um2"
}

# Utilization: cells, taps and macros over the core, 75% at most once placed
set figures [design_figures]
if {[dict get $figures utilization] > 75.0} {
    fail "utilization [dict get $figures utilization]% over 75%"
}

# Pin sides and layers
proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}
proc pin_layer {bterm} {
    return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        fail "pin $name is not placed"
        continue
    }
    set side [pin_side $bterm]
    set layer [pin_layer $bterm]
    if {$block eq "cluster_engine"} {
        set want north
        set layers {met2 met4}
    } elseif {[string match link* $name]} {
        set want west
        set layers {met3}
    } elseif {[string match obj_* $name] || [string match ro_* $name]} {
        set want east
        set layers {met3}
    } else {
        set want north
        set layers {met2 met4}
    }
    if {$side ne $want} {
        fail "pin $name on the $side edge, not $want"
    }
    if {$layer ni $layers} {
        fail "pin $name on $layer, not [join $layers { or }]"
    }
}

# Level outline and macros
if {$block eq "cluster_engine"} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {$ratio < 0.95 || $ratio > 1.05} {
        fail "engine outline [format %.2f $ratio] to 1, not square"
    }

    # Starting utilization: the cells that placement starts from, scan flops
    # in, over the core, without taps. Later stages resize cells, so they are
    # counted in the floorplan stage's netlist.
    set start_netlist $build/floorplan/$block.v
    set cell_area 0.0
    set counted 0
    set lines 0
    if {[catch {open $start_netlist} channel]} {
        fail "no floorplan netlist $start_netlist"
    } else {
        foreach line [split [read $channel] "\n"] {
            if {![regexp {^\s*sky130_fd_sc_hd__} $line]} continue
            incr lines
            if {![regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(} $line -> name]} continue
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                fail "unknown cell $name in $start_netlist"
                continue
            }
            incr counted
            if {[string match *tap* $name]} continue
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        close $channel
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$counted == 0 || $counted != $lines} {
        fail "$counted of $lines cell lines read in $start_netlist"
    } else {
        set starting [expr {100.0 * $cell_area / $core_area}]
        puts [format "engine starting utilization %.1f%%: %.0f um2 of cells on a core of %.0f um2" \
            $starting $cell_area $core_area]
        if {abs($starting - 54.0) >= 0.5} {
            fail [format "engine starts at %.1f%% utilization, not 54%%" $starting]
        }
    }
} else {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {$ratio < 2.0 || $ratio > 2.3} {
        fail "die [format %.2f $ratio] to 1, outside 2.0 to 2.3"
    }
    set srams [instances_of $sram_master]
    set engines [instances_of cluster_engine]
    if {[llength $srams] != 8 || [llength $engines] != 4} {
        fail "[llength $srams] SRAMs and [llength $engines] engines"
    }
    set row {}
    foreach sram $srams {
        if {[$sram getOrient] ne "R90"} {
            fail "[$sram getName] is [$sram getOrient], not R90"
        }
        lappend row [[$sram getBBox] yMin]
        if {[um [expr {[$die yMax] - [[$sram getBBox] yMax]}]] > 60.0} {
            fail "[$sram getName] is not along the north edge"
        }
    }
    if {[llength [lsort -unique $row]] != 1} {
        fail "SRAMs are not in one row"
    }
    set previous ""
    foreach engine $engines {
        if {[$engine getOrient] ne "R0"} {
            fail "[$engine getName] is [$engine getOrient], not R0"
        }
        if {[um [expr {[[$engine getBBox] yMin] - [$die yMin]}]] > 60.0} {
            fail "[$engine getName] is not along the south edge"
        }
        if {$previous ne ""} {
            set channel [um [expr {[[$engine getBBox] xMin] - [[$previous getBBox] xMax]}]]
            if {$channel > 40.0} {
                fail "channel of [format %.1f $channel] um west of [$engine getName], over 40 um"
            }
        }
        set previous $engine
    }

    # Keep-outs: a soft blockage over every SRAM gap and engine channel
    set blocked 0
    foreach blockage [$block_db getBlockages] {
        if {[$blockage isSoft]} {
            incr blocked
        }
    }
    if {$blocked < 10} {
        fail "$blocked soft blockages, the 7 SRAM gaps and 3 channels need 10"
    }

    # Placement guides of the west and east bands, each with its instances
    set groups [$block_db getGroups]
    if {[llength $groups] == 0} {
        fail "no placement guides for the west and east bands"
    }
    foreach group $groups {
        if {[llength [$group getInsts]] == 0} {
            fail "placement guide [$group getName] holds no instance"
        }
    }
}

# Scan: every scan flop on one chain from a scan_in port to a scan_out
# port, one clock a chain, no chain ending on a synchronizer's first stage.
# A chain that enters a hardened block's scan_in pin goes on from the same
# bit of its scan_out pin, and one that meets a repeater goes on from its
# output.
set stitched {}
foreach bterm [$block_db getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    set clock ""
    set last ""
    while {1} {
        set next ""
        set through ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                set next [$iterm getInst]
            } elseif {[[$iterm getInst] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> index]} {
                set through [[$iterm getInst] findITerm scan_out$index]
            } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv|bufinv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
                set through [[$iterm getInst] findITerm [expr {[string match *inv* [[[$iterm getInst] getMaster] getName]] ? "Y" : "X"}]]
            }
        }
        if {$next eq "" && $through ne ""} {
            set net [$through getNet]
            if {$net eq "NULL" || $net eq ""} break
            continue
        }
        if {$next eq ""} break
        set source [clock_source $next]
        if {$clock ne "" && $source ne $clock} {
            fail "chain $bit mixes $clock and $source at [$next getName]"
        }
        set clock $source
        dict set stitched [$next getName] $bit
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fail "chain $bit ends on the synchronizer stage [$last getName]"
    }
}
set flops 0
set spare_flops 0
foreach inst [$block_db getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster] && $clock_net ne "NULL" && [$clock_net getName] eq "${cluster}_low"} {
        incr spare_flops
        continue
    }
    incr flops
    if {[dict size $stitched] > 0 && ![dict exists $stitched [$inst getName]]} {
        fail "scan flop [$inst getName] is on no chain"
    }
}
foreach inst [$block_db getInsts] {
    if {[string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] has no scan"
    }
}
puts "check: [dict size $stitched] of $flops scan flops on chains, $spare_flops spare flops off them"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
