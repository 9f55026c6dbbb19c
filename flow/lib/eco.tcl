# Procedures of a functional ECO on a routed database

# Cells of a gate netlist as {NAME {master MASTER pins {PIN NET ...}}}, with
# escaped names written without their backslash
proc eco_read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set cells [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(sky130_\w+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} continue
        set pins [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            dict set pins $pin [string trimleft [string trim $net] \\]
        }
        dict set cells [string trimleft $name \\] [dict create master $master pins $pins]
    }
    if {[dict size $cells] == 0} {
        error "no cells read from $path"
    }
    return $cells
}

# Name of the register that a flop holds: synthesis appends the kind of flop
# ($_DFF_P_ and the like) to the register's name
proc eco_register_name {name} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $name] {} name
    return $name
}

# Flops of the block by register name
proc eco_block_registers {} {
    set registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            dict set registers [eco_register_name [$inst getName]] $inst
        }
    }
    return $registers
}

proc eco_output_pin {master_name pin} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cell $master_name is not in the library"
    }
    set term [$master findMTerm $pin]
    if {$term eq "NULL"} {
        error "cell $master_name has no pin $pin"
    }
    return [expr {[$term getIoType] eq "OUTPUT"}]
}

# Fan-in cones of the changed registers in the netlist of the changed
# module: {driver {NET CELL} targets {REGISTER D_NET} cone {CELL 1}
# sources {NET 1} constants {NET 0_OR_1}}, the sources being the cone's
# inputs and the constants its tie cells' outputs and literal bits
proc eco_cone {cells changed prefix} {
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
            if {![[$db findMaster $master] isSequential]} {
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
        if {[[$db findMaster [dict get $cell master]] isSequential]} {
            error "the cone of the changed registers reaches register $name"
        }
        dict set cone $name 1
        dict for {pin input} [dict get $cell pins] {
            if {![eco_output_pin [dict get $cell master] $pin]} {
                lappend queue $input
            }
        }
    }
    dict create driver $driver targets $targets cone $cone sources $sources constants $constants
}

# Free spares by master: {MASTER {INST ...}}. A spare is free while every
# input is on its cluster's tie net.
proc eco_free_spares {} {
    global spare_prefix spare_tie
    set free [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${spare_prefix}(\[0-9\]+)_" [$inst getName] -> cluster] || [[$inst getMaster] getName] eq $spare_tie} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [spare_tie_net $cluster [$mterm getName]]} {
                set tied 0
            }
        }
        if {$tied} {
            dict lappend free [[$inst getMaster] getName] $inst
        }
    }
    return $free
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tie a pin to a cluster's low or high net, which its tie cell drives, and
# return the net
proc eco_tie {inst pin cluster level} {
    global spare_prefix
    set net [[ord::get_db_block] findNet ${spare_prefix}${cluster}_[expr {$level ? "high" : "low"}]]
    if {$net eq "NULL"} {
        error "cluster $cluster has no [expr {$level ? "high" : "low"}] tie net"
    }
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    return $net
}

# Cluster of the spare tie cell nearest to an instance
proc eco_nearest_cluster {inst} {
    global spare_prefix spare_tie
    lassign [eco_centre $inst] x y
    set best ""
    foreach tie [[ord::get_db_block] getInsts] {
        if {[[$tie getMaster] getName] ne $spare_tie || ![regexp "^${spare_prefix}(\[0-9\]+)_tie\$" [$tie getName] -> cluster]} continue
        lassign [eco_centre $tie] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    return $best
}

# Mean of a list of points, or the origin for none
proc eco_mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / max(1, [llength $points])}] [expr {$sum_y / max(1, [llength $points])}]
}

# Parts of a change: the named cells of a netlist joined by the nets
# between them, apart from the nets listed as its inputs
proc eco_parts {cells names inputs} {
    set net_cells [dict create]
    foreach name $names {
        dict for {pin net} [dict get $cells $name pins] {
            dict lappend net_cells $net $name
        }
    }
    set part_of [dict create]
    set parts [dict create]
    foreach name [lsort -dictionary $names] {
        dict set part_of $name $name
        dict set parts $name [list $name]
    }
    dict for {net members} $net_cells {
        if {$net in $inputs || [llength $members] < 2} continue
        set first [dict get $part_of [lindex $members 0]]
        foreach other [lrange $members 1 end] {
            set second [dict get $part_of $other]
            if {$second eq $first} continue
            foreach moved [dict get $parts $second] {
                dict set part_of $moved $first
                dict lappend parts $first $moved
            }
            dict unset parts $second
        }
    }
    dict values $parts
}

# Free spares of the placed pool: {free {CLUSTER {MASTER {INST ...}}}
# centres {CLUSTER {X Y}}}, each centre the mean of its free spares
proc eco_pool {} {
    set free [dict create]
    set points [dict create]
    dict for {master insts} [eco_free_spares] {
        foreach inst $insts {
            regexp {^[a-z]+_([0-9]+)_} [$inst getName] -> cluster
            set listed {}
            if {[dict exists $free $cluster $master]} {
                set listed [dict get $free $cluster $master]
            }
            dict set free $cluster $master [lappend listed $inst]
            dict lappend points $cluster [eco_centre $inst]
        }
    }
    set centres [dict create]
    dict for {cluster list} $points {
        dict set centres $cluster [eco_mean $list]
    }
    dict create free $free centres $centres
}

# Assignment of the parts of a change to spares. Each part is {cells
# {NAME MASTER ...} centre {X Y}}. Each part, largest first and then
# nearest to a cluster first, goes to the
# cluster nearest to its centre among those that still hold a free spare
# of every master it needs, since the change's own paths end there. Where
# no cluster holds it whole, it goes to the cluster that holds most of
# it, nearest first, and the rest come from the clusters nearest to that
# one. With a reach, only clusters within it of the part's centre count,
# and a cell that finds no free spare there stops the assignment.
# Returns {NAME SPARE ...}.
proc eco_assign {parts pool reach} {
    set free [dict get $pool free]
    set centres [dict get $pool centres]
    set given [dict create]
    # Largest first, and of equal parts the one nearest to a cluster, so
    # that a part beside a cluster is not pushed away by one farther off
    set order {}
    foreach part $parts {
        lassign [dict get $part centre] centre_x centre_y
        set closest ""
        foreach {cluster centre} $centres {
            lassign $centre x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$closest eq "" || $distance < $closest} {
                set closest $distance
            }
        }
        lappend order [list $part [expr {[llength [dict get $part cells]] / 2}] $closest]
    }
    set order [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $order]]
    foreach entry $order {
        set part [lindex $entry 0]
        set need [dict create]
        foreach {name master} [dict get $part cells] {
            dict incr need $master
        }
        lassign [dict get $part centre] centre_x centre_y
        set nearest {}
        foreach {cluster centre} $centres {
            lassign $centre x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$reach eq "" || $distance <= $reach} {
                lappend nearest [list $cluster $distance]
            }
        }
        set nearest [lsort -integer -index 1 $nearest]
        if {![llength $nearest]} {
            error "no cluster within reach of a part of [lindex $entry 1] cells at ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}]) um"
        }
        set home ""
        set home_fit -1
        set whole [lindex $entry 1]
        foreach candidate $nearest {
            set cluster [lindex $candidate 0]
            set fit 0
            dict for {master count} $need {
                if {[dict exists $free $cluster $master]} {
                    incr fit [expr {min($count, [llength [dict get $free $cluster $master]])}]
                }
            }
            if {$fit > $home_fit} {
                set home $cluster
                set home_fit $fit
            }
            if {$fit == $whole} break
        }
        lassign [dict get $centres $home] home_x home_y
        set within [lmap candidate $nearest {lindex $candidate 0}]
        set from_home {}
        foreach {cluster centre} $centres {
            if {$cluster ni $within} continue
            lassign $centre x y
            lappend from_home [list $cluster [expr {abs($x - $home_x) + abs($y - $home_y)}]]
        }
        set from_home [lsort -integer -index 1 $from_home]
        set overflow 0
        foreach {name master} [dict get $part cells] {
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
                error "no free spare of $master for $name within reach"
            }
            dict set given $name $spare
        }
        puts "eco: a part of $whole cells goes to cluster $home, [expr {$whole - $overflow}] of them there and $overflow in the clusters nearest to it"
    }
    return $given
}

# Map the cones of the changed registers onto free spares and connect them.
#   cells      the module's netlist, from eco_read_netlist
#   changed    register buses of the module whose next state changed
#   prefix     the module's instance path in the block, with its divider
#   inputs     {MODULE_BUS BLOCK_REGISTER_BUS ...}: a cone input bit of the
#              module's bus is read from the output net of the block's
#              register of the same bit
#   tag        start of the names of new nets
#   reach      the farthest a part's cluster may stand from the registers
#              that it feeds (database units), or empty for no limit
# A constant in the cone, a literal bit or a tie cell's output, is taken
# from the tie net of the cluster of the spare that reads it, or of the
# nearest cluster for a register. Returns a dict: spares ({CELL SPARE}),
# registers (reconnected flops), nets (every net whose pins changed) and
# released (nets that lost a D pin).
proc eco_spare_patch {cells changed prefix inputs tag {reach {}}} {
    set block [ord::get_db_block]
    set found [eco_cone $cells $changed $prefix]
    set driver [dict get $found driver]
    set targets [dict get $found targets]
    set cone [dict get $found cone]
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

    # Parts of the change, each placed at the registers that it feeds
    set parts {}
    foreach names [eco_parts $cells [dict keys $cone] [dict keys $nets]] {
        set points {}
        set members {}
        foreach name $names {
            lappend members $name [dict get $cells $name master]
            dict for {pin net} [dict get $cells $name pins] {
                if {[dict exists $places "D:$net"]} {
                    lappend points [dict get $places "D:$net"]
                }
            }
        }
        lappend parts [dict create cells $members centre [eco_mean $points]]
    }
    set given [eco_assign $parts [eco_pool] $reach]

    # New nets inside the cone
    set net_cells [dict create]
    foreach name [dict keys $cone] {
        dict for {pin net} [dict get $cells $name pins] {
            dict lappend net_cells $net $name
        }
    }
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
    # while they are connected, and set again
    set touched {}
    foreach name [lsort -dictionary [dict keys $given]] {
        set spare [dict get $given $name]
        $spare setDoNotTouch 0
        foreach iterm [$spare getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                lappend touched $net
                $iterm disconnect
            }
        }
        regexp {^[a-z]+_([0-9]+)_} [$spare getName] -> cluster
        dict for {pin net} [dict get $cells $name pins] {
            if {[dict exists $constants $net]} {
                lappend touched [eco_tie $spare $pin $cluster [dict get $constants $net]]
            } else {
                [$spare findITerm $pin] connect [dict get $nets $net]
            }
        }
        $spare setDoNotTouch 1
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
    dict create spares $given registers $reconnected nets $touched released $released
}

# Parts of copies of a small netlist, where the change reuses nets of the
# block rather than copying whole cones.
#   cells    the netlist, from eco_read_netlist
#   copies   {TAG {inputs {PORT NET ...} outputs {PORT NET ...}} ...}, with
#            PORT a port bit of the netlist and NET a block net: an input
#            reads the block net, and an output takes over every load of
#            the block net, whose driver then drives the new logic alone
# Each copy's cells are one part or more, centred on the drivers of its
# inputs and the loads that its outputs take over. Returns a dict for eco_spare_insert: parts (as
# eco_assign takes them), copied (cells under TAG/NAME), bound (port nets
# to block nets), moved (loads of each output), constants.
proc eco_insert_parts {cells copies} {
    set block [ord::get_db_block]
    set ports [dict create]
    set constants [dict create]
    set driver [dict create]
    dict for {name cell} $cells {
        dict for {pin net} [dict get $cell pins] {
            if {[regexp {^1'[bhd]([01])$} $net -> level]} {
                dict set constants $net $level
            }
            if {[eco_output_pin [dict get $cell master] $pin]} {
                dict set driver $net $name
            }
        }
    }
    dict for {net name} $driver {
        set cell [dict get $cells $name]
        if {[dict get $cell master] eq "sky130_fd_sc_hd__conb_1"} {
            dict set constants $net [expr {[dict exists $cell pins HI] && [dict get $cell pins HI] eq $net}]
        }
    }

    # Cells of every copy under the copy's tag, and the block nets that its
    # ports stand for
    set copied [dict create]
    set bound [dict create]
    set parts {}
    set moved [dict create]
    dict for {copy binding} $copies {
        set inputs [dict get $binding inputs]
        set outputs [dict get $binding outputs]
        set names {}
        dict for {name cell} $cells {
            if {[dict get $cell master] eq "sky130_fd_sc_hd__conb_1"} continue
            set pins [dict create]
            dict for {pin net} [dict get $cell pins] {
                if {[dict exists $constants $net]} {
                    dict set pins $pin $net
                } elseif {[dict exists $inputs $net]} {
                    dict set pins $pin "$copy/in/$net"
                    dict set bound "$copy/in/$net" [dict get $inputs $net]
                } elseif {[dict exists $outputs $net]} {
                    dict set pins $pin "$copy/out/$net"
                } else {
                    dict set pins $pin "$copy/$net"
                }
            }
            dict set copied "$copy/$name" [dict create master [dict get $cell master] pins $pins]
            lappend names "$copy/$name"
        }

        # Loads that each output takes over: every input pin on the block
        # net. The part stands at the centre of the pins it connects, the
        # drivers of its inputs and the loads it takes over.
        set points {}
        dict for {port net} $inputs {
            set driver_pin [$net getFirstOutput]
            if {$driver_pin ne "NULL"} {
                lappend points [eco_centre [$driver_pin getInst]]
            }
        }
        dict for {port net} $outputs {
            if {![dict exists $driver $port]} {
                error "output $port is driven by no cell of the netlist"
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                    lappend points [eco_centre [$iterm getInst]]
                }
            }
            if {![llength $loads]} {
                error "net [$net getName] of $copy has no load to take over"
            }
            dict set moved "$copy/out/$port" [list $net $loads]
        }
        foreach part [eco_parts $copied $names [dict keys $bound]] {
            set members {}
            foreach name $part {
                lappend members $name [dict get $copied $name master]
            }
            lappend parts [dict create cells $members centre [eco_mean $points]]
        }
    }
    dict create parts $parts copied $copied bound $bound moved $moved constants $constants
}

# Copies of small netlists on free spares. Groups is a list of {CELLS
# COPIES} as eco_insert_parts takes them, with tags that differ across the
# groups. Each part goes to the cluster that eco_assign gives it within
# reach of its centre (database units, or empty for no limit); tag starts
# the names of new nets. Returns a dict: spares ({TAG/CELL SPARE}), loads
# (the pins moved onto the new logic), nets (every net whose pins changed).
proc eco_spare_insert {groups tag {reach {}}} {
    set block [ord::get_db_block]
    set parts {}
    foreach key {copied bound moved constants} {
        set $key [dict create]
    }
    foreach {cells copies} $groups {
        set found [eco_insert_parts $cells $copies]
        lappend parts {*}[dict get $found parts]
        foreach key {copied bound moved constants} {
            set $key [dict merge [set $key] [dict get $found $key]]
        }
    }

    set given [eco_assign $parts [eco_pool] $reach]

    # New nets: inside each copy and on its outputs
    set nets [dict create]
    set count 0
    dict for {name cell} $copied {
        dict for {pin net} [dict get $cell pins] {
            if {[dict exists $nets $net] || [dict exists $constants $net]} continue
            if {[dict exists $bound $net]} {
                dict set nets $net [dict get $bound $net]
                continue
            }
            set new_name ${tag}_net_[incr count]
            if {[$block findNet $new_name] ne "NULL"} {
                error "net $new_name is already in the block"
            }
            dict set nets $net [odb::dbNet_create $block $new_name]
        }
    }

    # Spares off their ties and onto the new nets; dont_touch is lifted
    # while they are connected, and set again
    set touched {}
    foreach name [lsort -dictionary [dict keys $given]] {
        set spare [dict get $given $name]
        $spare setDoNotTouch 0
        foreach iterm [$spare getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                lappend touched $net
                $iterm disconnect
            }
        }
        regexp {^[a-z]+_([0-9]+)_} [$spare getName] -> cluster
        dict for {pin net} [dict get $copied $name pins] {
            if {[dict exists $constants $net]} {
                lappend touched [eco_tie $spare $pin $cluster [dict get $constants $net]]
            } else {
                [$spare findITerm $pin] connect [dict get $nets $net]
            }
        }
        $spare setDoNotTouch 1
    }

    # Loads of the old nets onto the new outputs
    set moved_pins {}
    dict for {net_key entry} $moved {
        lassign $entry old loads
        set new [dict get $nets $net_key]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $new
            $inst setDoNotTouch $kept
            lappend moved_pins $iterm
        }
        lappend touched $old
    }
    foreach net [lsort -unique $touched] {
        if {[regexp {_(low|high)$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set touched [lsort -unique [concat $touched [dict values $nets]]]
    dict create spares $given loads $moved_pins nets $touched
}

# Where a change can take over a repeated net: back from the net through
# buffers and inverters, each of whose inputs drives that repeater alone,
# to the net nearest to the source that a repeater drives, since the
# source itself is often a small gate. Returns {NET INVERTED}, INVERTED
# telling whether that net carries the repeated net's complement. A change
# there reaches every load of the repeated net through the repeaters
# already routed.
proc eco_repeater_root {net} {
    set root [list $net 0]
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {__(clk)?(inv|buf)_[0-9]+$} [[$inst getMaster] getName] -> clock kind]} break
        set root [list $net $inverted]
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} break
        set loads 0
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} break
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set net $input
    }
    return $root
}
