# New registers of a functional ECO on spare flops

# The spare flop, which also serves as a plain register with its reset on
# its cluster's high tie net
set eco_spare_flop sky130_fd_sc_hd__sdfrtp_1

# Spare master for a cell of the change's netlist: its own master, but the
# spare flop for a plain flop or a flop with an active-low reset
proc eco_register_master {master} {
    if {[regexp {^sky130_fd_sc_hd__df(xtp|rtp)_[0-9]+$} $master]} {
        return $::eco_spare_flop
    }
    return $master
}

proc eco_is_flop {master} {
    [[ord::get_db] findMaster $master] isSequential
}

# Pins of a netlist cell that join it to the rest of its part: every pin of
# a gate, and only D and Q of a new register, whose clock and reset are
# connected apart
proc eco_part_pins {cell} {
    set pins [dict get $cell pins]
    if {![eco_is_flop [dict get $cell master]]} {
        return $pins
    }
    dict filter $pins key D Q
}

# Fan-in cones of the changed registers, as eco_cone in flow/lib/eco.tcl
# gives them, except that a register of the netlist that the block does not
# hold is a new register: it joins the cone, which goes on through its D
# input. A register that the block holds still ends the walk with an error.
# The result adds new ({CELL 1}).
proc eco_register_cone {cells changed prefix} {
    set db [ord::get_db]
    set registers [eco_block_registers]
    set driver [dict create]
    set targets [dict create]
    dict for {name cell} $cells {
        set master [dict get $cell master]
        dict for {pin net} [dict get $cell pins] {
            if {[eco_output_pin $master $pin]} {
                dict set driver $net $name
            }
        }
        set register [eco_register_name $name]
        regsub {\[\d+\]$} $register {} bus
        if {$bus in $changed} {
            if {![eco_is_flop $master]} {
                error "$name of a changed register is no flop"
            }
            if {![dict exists $registers $prefix$register]} {
                error "register $prefix$register is not in the block"
            }
            dict set targets $register [dict get $cell pins D]
        }
    }
    if {[dict size $targets] == 0} {
        error "no register of $changed in the netlist"
    }
    set cone [dict create]
    set new [dict create]
    set sources [dict create]
    set constants [dict create]
    set queue [dict values $targets]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[regexp {^1'[bhd]([01])$} $net -> level]} {
            dict set constants $net $level
            continue
        }
        if {[regexp {'[bhd]} $net]} {
            error "constant $net of more than one bit in the new logic"
        }
        if {[dict exists $driver $net] && [dict get $cells [dict get $driver $net] master] eq "sky130_fd_sc_hd__conb_1"} {
            set tie_cell [dict get $cells [dict get $driver $net]]
            dict set constants $net [expr {[dict exists $tie_cell pins HI] && [dict get $tie_cell pins HI] eq $net}]
            continue
        }
        if {![dict exists $driver $net]} {
            dict set sources $net 1
            continue
        }
        set name [dict get $driver $net]
        if {[dict exists $cone $name]} continue
        set cell [dict get $cells $name]
        set master [dict get $cell master]
        if {[eco_is_flop $master]} {
            if {[dict exists $registers $prefix[eco_register_name $name]]} {
                error "the cone of the changed registers reaches register $name, which the block holds"
            }
            if {[eco_register_master $master] ne $::eco_spare_flop} {
                error "new register $name is a $master, which no spare flop stands in for"
            }
            dict set cone $name 1
            dict set new $name 1
            lappend queue [dict get $cell pins D]
            continue
        }
        dict set cone $name 1
        dict for {pin input} [dict get $cell pins] {
            if {![eco_output_pin $master $pin]} {
                lappend queue $input
            }
        }
    }
    dict create driver $driver targets $targets cone $cone new $new sources $sources constants $constants
}

# Scan chains of the block, traced from each scan_in port through buffers
# and inverters to the scan pins of its flops: {BIT {clock PORT flops
# {INST ...}}}. The walk stops at the first net that reaches no scan pin,
# which is the chain's end.
proc eco_scan_chains {} {
    set block [ord::get_db_block]
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
        set net [$bterm getNet]
        set flops {}
        set seen [dict create]
        while {$net ne "NULL"} {
            set next [eco_scan_next $net]
            if {$next eq ""} break
            if {[dict exists $seen [$next getName]]} {
                error "chain $bit loops at [$next getName]"
            }
            dict set seen [$next getName] 1
            lappend flops $next
            set net [[$next findITerm Q] getNet]
        }
        if {[llength $flops] == 0} {
            error "chain $bit reaches no flop"
        }
        dict set chains $bit [dict create clock [clock_source [lindex $flops 0]] flops $flops]
    }
    return $chains
}

# The flop whose scan input a net reaches through buffers and inverters
proc eco_scan_next {net} {
    set found {}
    set frontier [list $net]
    set seen [dict create]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sky130_fd_sc_hd__sdf* $master] && $pin eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_[0-9]+$} $master] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "net [$net getName] reaches the scan inputs of [llength $found] flops"
    }
    return [lindex $found 0]
}

# Chain file: each chain with its clock and length, then its flops in shift
# order from scan_in, one a line
proc eco_write_chains {chains path header} {
    set file [open $path w]
    puts $file "# $header"
    dict for {bit chain} $chains {
        set flops [dict get $chain flops]
        puts $file "chain $bit [dict get $chain clock] [llength $flops]"
        set position 0
        foreach inst $flops {
            puts $file "[incr position] [string map {\\ {}} [$inst getName]]"
        }
    }
    close $file
}

# Splice a flop into the chain of its clock between the two neighbours
# nearest to it, the pair with the least distance from the first to the
# flop and from the flop to the second. The flop's scan input takes the
# net that reached the second's, and the second's scan input the flop's
# output. Returns {BIT POSITION PREVIOUS NEXT}, the position counted from
# scan_in.
proc eco_splice_flop {inst chains} {
    set clock [clock_source $inst]
    lassign [eco_centre $inst] x y
    set best ""
    dict for {bit chain} $chains {
        if {[dict get $chain clock] ne $clock} continue
        set flops [dict get $chain flops]
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set previous [lindex $flops [expr {$index - 1}]]
            set next [lindex $flops $index]
            lassign [eco_centre $previous] previous_x previous_y
            lassign [eco_centre $next] next_x next_y
            set distance [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($next_x - $x) + abs($next_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $bit $index $previous $next]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no chain of $clock for [$inst getName]"
    }
    lassign $best bit index previous next
    set scan_pin [$next findITerm SCD]
    set link [$scan_pin getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        error "[$inst getName] drives no net from Q"
    }
    $scan_pin disconnect
    [$inst findITerm SCD] connect $link
    $scan_pin connect $output
    list $bit [expr {$index + 1}] $previous $next
}

# Leaf net for a new register: one of the nets on the CLK pins of the
# changed registers that it feeds. A spare flop may stand 300 um from them,
# and its wire slows the leaf for every register on it, so the leaf with
# the fewest new sinks so far is taken, and of those the one whose driver is
# nearest. sinks counts the new sinks by leaf name.
proc eco_register_leaf {spare fed registers prefix sinks} {
    lassign [eco_centre $spare] x y
    set best ""
    foreach register $fed {
        set inst [dict get $registers $prefix$register]
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] of $prefix$register has no driver"
        }
        lassign [eco_centre [$driver getInst]] driver_x driver_y
        set cost [list [expr {[dict exists $sinks [$net getName]] ? [dict get $sinks [$net getName]] : 0}] \
            [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] \
            || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# The net on the reset pins of the block's registers under a module's
# prefix, for a new register that resets as they do
proc eco_module_reset {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lappend found [[$pin getNet] getName]
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "the registers under $prefix have [llength $found] reset nets ($found), not one"
    }
    [ord::get_db_block] findNet [lindex $found 0]
}

# Map the cones of the changed registers, new registers included, onto free
# spares and connect them: eco_spare_patch of flow/lib/eco.tcl, copied here
# under another name for the trial, with the new registers on spare flops.
# A new register is taken like any other cell of its part, and then:
#   clock     the leaf net of the changed registers it feeds that is nearest
#             to its spare; the netlist must clock it from their clock net
#   reset     the module's reset net if it resets, else its cluster's high
#             tie net as before
#   scan      scan_en's net on the neighbours' SCE, and spliced into the
#             chain of its clock between the two neighbours nearest to it
# The result adds flops ({CELL SPARE}), clocks ({CELL NET}), splices ({CELL
# {BIT POSITION PREVIOUS NEXT}}) and chains (after the splices).
proc eco_register_patch {cells changed prefix inputs tag} {
    set block [ord::get_db_block]
    set found [eco_register_cone $cells $changed $prefix]
    set driver [dict get $found driver]
    set targets [dict get $found targets]
    set cone [dict get $found cone]
    set new [dict get $found new]
    set registers [eco_block_registers]

    # Block nets of the cone's inputs: the output nets of the registers named
    set nets [dict create]
    set places [dict create]
    foreach source [lsort -dictionary [dict keys [dict get $found sources]]] {
        if {![regexp {^(.+)\[(\d+)\]$} $source -> bus bit] || ![dict exists $inputs $bus]} {
            error "cone input $source is not among the mapped inputs"
        }
        set register "[dict get $inputs $bus]\[$bit\]"
        if {![dict exists $registers $register]} {
            error "register $register is not in the block"
        }
        set inst [dict get $registers $register]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "register $register drives no net"
        }
        dict set nets $source $net
        dict set places $source [eco_centre $inst]
    }
    dict for {register net} $targets {
        dict set places "D:$net" [eco_centre [dict get $registers $prefix$register]]
    }

    # Netlist nets of each cone cell, and the cells on each net
    set cell_nets [dict create]
    set net_cells [dict create]
    foreach name [dict keys $cone] {
        dict for {pin net} [eco_part_pins [dict get $cells $name]] {
            dict lappend cell_nets $name $net
            dict lappend net_cells $net $name
        }
    }

    # Changed registers that each new register feeds, through the cone
    set target_of [dict create]
    dict for {register net} $targets {
        dict lappend target_of $net $register
    }
    set fed [dict create]
    foreach name [dict keys $new] {
        set reached {}
        set queue [list [dict get $cells $name pins Q]]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            if {[dict exists $target_of $net]} {
                lappend reached {*}[dict get $target_of $net]
            }
            if {![dict exists $net_cells $net]} continue
            foreach other [dict get $net_cells $net] {
                if {[dict exists $new $other]} continue
                set cell [dict get $cells $other]
                dict for {pin output} [dict get $cell pins] {
                    if {[eco_output_pin [dict get $cell master] $pin]} {
                        lappend queue $output
                    }
                }
            }
        }
        if {[llength $reached] == 0} {
            error "new register $name feeds no changed register"
        }
        set clock [dict get $cells $name pins CLK]
        foreach register $reached {
            set target_cell ""
            dict for {cell_name cell} $cells {
                if {[eco_register_name $cell_name] eq $register} {
                    set target_cell $cell
                }
            }
            if {[dict get $target_cell pins CLK] ne $clock} {
                error "new register $name is clocked apart from $register, which it feeds"
            }
        }
        dict set fed $name [lsort -unique $reached]
    }

    # Parts of the change: cone cells joined by the nets between them
    set part_of [dict create]
    set parts [dict create]
    foreach name [lsort -dictionary [dict keys $cone]] {
        dict set part_of $name $name
        dict set parts $name [list $name]
    }
    dict for {net names} $net_cells {
        if {[dict exists $nets $net] || [llength $names] < 2} continue
        set first [dict get $part_of [lindex $names 0]]
        foreach other [lrange $names 1 end] {
            set second [dict get $part_of $other]
            if {$second eq $first} continue
            foreach moved [dict get $parts $second] {
                dict set part_of $moved $first
                dict lappend parts $first $moved
            }
            dict unset parts $second
        }
    }

    # Free spares by cluster, and the centre of each cluster
    set free [dict create]
    set centres [dict create]
    dict for {master insts} [eco_free_spares] {
        foreach inst $insts {
            regexp {^[a-z]+_([0-9]+)_} [$inst getName] -> cluster
            set listed {}
            if {[dict exists $free $cluster $master]} {
                set listed [dict get $free $cluster $master]
            }
            dict set free $cluster $master [lappend listed $inst]
            dict lappend centres $cluster [eco_centre $inst]
        }
    }
    dict for {cluster points} $centres {
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }

    # Each part, largest first, goes to the cluster nearest to the centre of
    # the registers that it feeds, as in eco_spare_patch. Its gates alone
    # choose the cluster: a cluster holds two flops, and a new register has
    # a whole cycle on each side, so its flops come from wherever they are
    # free, nearest first.
    set given [dict create]
    set order [lsort -integer -decreasing -index 1 [lmap {part names} $parts {list $part [llength $names]}]]
    foreach entry $order {
        set names [dict get $parts [lindex $entry 0]]
        set points {}
        set need [dict create]
        foreach name $names {
            dict incr need [eco_register_master [dict get $cells $name master]]
            dict for {pin net} [dict get $cells $name pins] {
                if {[dict exists $places "D:$net"]} {
                    lappend points [dict get $places "D:$net"]
                }
            }
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / max(1, [llength $points])}]
        set centre_y [expr {$sum_y / max(1, [llength $points])}]
        set nearest [lsort -integer -index 1 [lmap {cluster centre} $centres {
            lassign $centre x y
            list $cluster [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        }]]
        set home ""
        set home_fit -1
        set whole [llength $names]
        set gates [dict remove $need $::eco_spare_flop]
        set gate_count [tcl::mathop::+ 0 {*}[dict values $gates]]
        foreach candidate $nearest {
            set cluster [lindex $candidate 0]
            set fit 0
            dict for {master count} $gates {
                if {[dict exists $free $cluster $master]} {
                    incr fit [expr {min($count, [llength [dict get $free $cluster $master]])}]
                }
            }
            if {$fit > $home_fit} {
                set home $cluster
                set home_fit $fit
            }
            if {$fit == $gate_count} break
        }
        set from_home [lsort -integer -index 1 [lmap {cluster centre} $centres {
            lassign $centre x y
            lassign [dict get $centres $home] home_x home_y
            list $cluster [expr {abs($x - $home_x) + abs($y - $home_y)}]
        }]]
        set overflow 0
        foreach name $names {
            set master [eco_register_master [dict get $cells $name master]]
            set spare ""
            foreach candidate $from_home {
                set cluster [lindex $candidate 0]
                if {[dict exists $free $cluster $master] && [llength [dict get $free $cluster $master]]} {
                    set spares [dict get $free $cluster $master]
                    set spare [lindex $spares 0]
                    dict set free $cluster $master [lrange $spares 1 end]
                    if {$cluster ne $home} {
                        incr overflow
                    }
                    break
                }
            }
            if {$spare eq ""} {
                error "no free spare of $master for $name"
            }
            dict set given $name $spare
        }
        puts "eco: a part of $whole cells goes to cluster $home, [expr {$whole - $overflow}] of them there and $overflow in the clusters nearest to it"
    }

    # New nets inside the cone
    set count 0
    set constants [dict get $found constants]
    foreach net [lsort [dict keys $net_cells]] {
        if {[dict exists $nets $net] || [dict exists $constants $net]} continue
        set name ${tag}_net_[incr count]
        if {[$block findNet $name] ne "NULL"} {
            error "net $name is already in the block"
        }
        dict set nets $net [odb::dbNet_create $block $name]
    }

    # Spares off their ties and onto the new nets; dont_touch is lifted
    # while they are connected, and set again. A new register keeps its
    # reset on the high tie net unless it resets.
    set touched {}
    foreach name [lsort -dictionary [dict keys $given]] {
        set spare [dict get $given $name]
        set cell [dict get $cells $name]
        set flop [dict exists $new $name]
        set resets [expr {$flop && [dict exists $cell pins RESET_B]}]
        $spare setDoNotTouch 0
        foreach iterm [$spare getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            if {$flop && !$resets && [[$iterm getMTerm] getName] eq "RESET_B"} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                lappend touched $net
                $iterm disconnect
            }
        }
        regexp {^[a-z]+_([0-9]+)_} [$spare getName] -> cluster
        dict for {pin net} [expr {$flop ? [eco_part_pins $cell] : [dict get $cell pins]}] {
            if {[dict exists $constants $net]} {
                lappend touched [eco_tie $spare $pin $cluster [dict get $constants $net]]
            } else {
                [$spare findITerm $pin] connect [dict get $nets $net]
            }
        }
        if {!$flop} {
            $spare setDoNotTouch 1
        }
    }

    # New registers: clock, reset and scan
    set chains [expr {[dict size $new] ? [eco_scan_chains] : [dict create]}]
    set flops [dict create]
    set clocks [dict create]
    set splices [dict create]
    set sinks [dict create]
    foreach name [lsort -dictionary [dict keys $new]] {
        set spare [dict get $given $name]
        dict set flops $name $spare
        set leaf [eco_register_leaf $spare [dict get $fed $name] $registers $prefix $sinks]
        dict incr sinks [$leaf getName]
        [$spare findITerm CLK] connect $leaf
        dict set clocks $name $leaf
        lappend touched $leaf
        if {[dict exists $cells $name pins RESET_B]} {
            set reset [eco_module_reset $prefix]
            [$spare findITerm RESET_B] connect $reset
            lappend touched $reset
        }
        set splice [eco_splice_flop $spare $chains]
        lassign $splice bit position previous next
        set enable [[$next findITerm SCE] getNet]
        [$spare findITerm SCE] connect $enable
        lappend touched $enable [[$spare findITerm SCD] getNet]
        dict set splices $name $splice
        dict set chains $bit flops [linsert [dict get $chains $bit flops] [expr {$position - 1}] $spare]
        puts "eco: [$spare getName] holds $name, clocked from [$leaf getName], chain $bit between [$previous getName] and [$next getName]"
    }

    # Changed registers onto the new logic
    set reconnected {}
    set released {}
    dict for {register net} $targets {
        set inst [dict get $registers $prefix$register]
        set pin [$inst findITerm D]
        set old [$pin getNet]
        $pin disconnect
        if {[dict exists $constants $net]} {
            lappend touched [eco_tie $inst D [eco_nearest_cluster $inst] [dict get $constants $net]]
        } else {
            $pin connect [dict get $nets $net]
        }
        lappend reconnected $inst
        if {$old ne "NULL" && $old ni $released} {
            lappend released $old
        }
    }
    foreach net [lsort -unique $touched] {
        if {[regexp {_(low|high)$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set touched [lsort -unique [concat $touched [dict values $nets] $released]]
    dict create spares $given registers $reconnected nets $touched released $released \
        flops $flops clocks $clocks splices $splices chains $chains
}
