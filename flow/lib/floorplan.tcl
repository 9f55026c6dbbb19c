# Floorplan helpers shared by both levels

# Total area of the placeable standard cells, in um2
proc standard_cell_area {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

# Signal ports, without supplies, whose names match any of the patterns
proc signal_ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# Bus order: by bus name, then by bit
proc bus_order {names} {
    set keyed {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            lappend keyed [list $bus $bit $name]
        } else {
            lappend keyed [list $name 0 $name]
        }
    }
    return [lmap item [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Place pins in the given order along one edge of the die, from `from` to
# `to` um along it, alternating between the layers and each on its layer's
# track grid. North and south pins run west to east, east and west pins
# south to north.
proc place_edge_pins {edge pins layers from to} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $pins]
    if {$count == 0} return
    set step [expr {double($to - $from) / $count}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        set tracks [$block findTrackGrid [$tech findLayer $layer]]
        if {$edge in {north south}} {
            set grid [$tracks getGridX]
        } else {
            set grid [$tracks getGridY]
        }
        set pitch [expr {double([lindex $grid 1] - [lindex $grid 0]) / $units}]
        set offset [expr {double([lindex $grid 0]) / $units}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            north { set location [list $along [expr {double([$die yMax]) / $units}]] }
            south { set location [list $along [expr {double([$die yMin]) / $units}]] }
            east { set location [list [expr {double([$die xMax]) / $units}] $along] }
            west { set location [list [expr {double([$die xMin]) / $units}] $along] }
        }
        if {$edge in {north south}} {
            set size {0.3 1.0}
        } else {
            set size {1.0 0.3}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Instances of a master, in the order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Horizontal supply bands of a placed macro on one layer, as {net y_low
# y_high} in um, read from its pin shapes as placed (after the macro's turn)
proc supply_bands {inst layer} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set transform [$inst getTransform]
    set bands {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                set shape [odb::Rect]
                $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $shape
                if {[$shape dx] < [$shape dy]} continue
                lappend bands [list $net [expr {double([$shape yMin]) / $units}] [expr {double([$shape yMax]) / $units}]]
            }
        }
    }
    return [lsort -real -index 1 $bands]
}

# Soft blockage over a box in um, which global placement keeps clear
proc soft_blockage {x1 y1 x2 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# Placement region for the instances whose names match any of the
# patterns. Clock gates stay free: the legalizer could not bring them into
# a region, and the clock tree places them by their registers anyway.
proc guide_instances {name patterns x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "floorplan: $count instances of $patterns kept in $name"
}
