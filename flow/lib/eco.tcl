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
# sources {NET 1}}, the sources being the cone's inputs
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
    set queue [dict values $targets]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[regexp {'[bhd]} $net]} {
            error "constant $net in the new logic"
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
    dict create driver $driver targets $targets cone $cone sources $sources
}

# Free spares by master: {MASTER {INST ...}}. A spare is free while every
# input is on its cluster's low net.
proc eco_free_spares {} {
    global spare_prefix
    set free [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${spare_prefix}(\[0-9\]+)_" [$inst getName]] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
        set low ${spare_prefix}[lindex [split [string range [$inst getName] [string length $spare_prefix] end] _] 0]_low
        set tied 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $low} {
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

# Map the cones of the changed registers onto free spares and connect them.
#   cells      the module's netlist, from eco_read_netlist
#   changed    register buses of the module whose next state changed
#   prefix     the module's instance path in the block, with its divider
#   inputs     {MODULE_BUS BLOCK_REGISTER_BUS ...}: a cone input bit of the
#              module's bus is read from the output net of the block's
#              register of the same bit
#   tag        start of the names of new nets
# Returns a dict: spares ({CELL SPARE}), registers (reconnected flops),
# nets (every net whose pins changed) and released (nets that lost a D
# pin).
proc eco_spare_patch {cells changed prefix inputs tag} {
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

    # Netlist nets of each cone cell, and the cells on each net
    set cell_nets [dict create]
    set net_cells [dict create]
    foreach name [dict keys $cone] {
        dict for {pin net} [dict get $cells $name pins] {
            dict lappend cell_nets $name $net
            dict lappend net_cells $net $name
        }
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

    # Each part, largest first, goes whole into the cluster nearest to the
    # centre of the registers that it reads and feeds, among those that
    # still hold a free spare of every master it needs. A part that no
    # cluster can hold takes the nearest free spare of each master.
    set given [dict create]
    set order [lsort -integer -decreasing -index 1 [lmap {part names} $parts {list $part [llength $names]}]]
    foreach entry $order {
        set names [dict get $parts [lindex $entry 0]]
        set points {}
        set need [dict create]
        foreach name $names {
            dict incr need [dict get $cells $name master]
            dict for {pin net} [dict get $cells $name pins] {
                if {[dict exists $places $net]} {
                    lappend points [dict get $places $net]
                }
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
        foreach candidate $nearest {
            set cluster [lindex $candidate 0]
            set fits 1
            dict for {master count} $need {
                if {![dict exists $free $cluster $master] || [llength [dict get $free $cluster $master]] < $count} {
                    set fits 0
                }
            }
            if {$fits} {
                set home $cluster
                break
            }
        }
        foreach name $names {
            set master [dict get $cells $name master]
            set clusters [expr {$home ne "" ? [list $home] : [lmap candidate $nearest {lindex $candidate 0}]}]
            set spare ""
            foreach cluster $clusters {
                if {[dict exists $free $cluster $master] && [llength [dict get $free $cluster $master]]} {
                    set spares [dict get $free $cluster $master]
                    set spare [lindex $spares 0]
                    dict set free $cluster $master [lrange $spares 1 end]
                    break
                }
            }
            if {$spare eq ""} {
                error "no free spare of $master for $name"
            }
            dict set given $name $spare
        }
        puts "eco: a part of [llength $names] cells goes to [expr {$home ne "" ? "cluster $home" : "the nearest clusters"}]"
    }

    # New nets inside the cone
    set count 0
    foreach net [lsort [dict keys $net_cells]] {
        if {[dict exists $nets $net]} continue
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
        dict for {pin net} [dict get $cells $name pins] {
            [$spare findITerm $pin] connect [dict get $nets $net]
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
        $pin connect [dict get $nets $net]
        lappend reconnected $inst
        if {$old ne "NULL" && $old ni $released} {
            lappend released $old
        }
    }
    foreach net [lsort -unique $touched] {
        if {[string match *_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set touched [lsort -unique [concat $touched [dict values $nets] $released]]
    dict create spares $given registers $reconnected nets $touched released $released
}
