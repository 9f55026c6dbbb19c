# Global-route track use of the top's spine band and SRAM gaps, with a picture
# FLOW_STAGE names a stage after global routing (default groute), FLOW_BLOCK
# the top level and SRAM_MASTER its SRAM (defaults the base's).

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "groute"}]
set top [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "waal_fex"}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "sky130_sram_1kbyte_1rw1r_32x256_8"}]
set out build/$top/$stage
read_db $out/$top.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    error "$out/$top.odb holds no global-route congestion data"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]

# Routing layers by direction
set layers {HORIZONTAL {} VERTICAL {}}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 5} continue
    dict lappend layers [$layer getDirection] $layer
}

# Wires across each gcell edge, from the router's guides: a net whose guide
# on a horizontal layer covers two neighbouring gcells of a row crosses the
# edge between them once, and a vertical layer's guide likewise across rows
set layer_direction {}
foreach direction {HORIZONTAL VERTICAL} {
    foreach layer [dict get $layers $direction] {
        dict set layer_direction [$layer getName] $direction
    }
}
array set crossings {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    array unset covered
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![dict exists $layer_direction $name]} continue
        set box [$guide getBox]
        set first_column [$grid getXIdx [expr {[$box xMin] + 1}]]
        set last_column [$grid getXIdx [expr {[$box xMax] - 1}]]
        set first_row [$grid getYIdx [expr {[$box yMin] + 1}]]
        set last_row [$grid getYIdx [expr {[$box yMax] - 1}]]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            for {set row $first_row} {$row <= $last_row} {incr row} {
                set covered($name,$column,$row) 1
            }
        }
    }
    foreach key [array names covered] {
        lassign [split $key ,] name column row
        if {[dict get $layer_direction $name] eq "HORIZONTAL"} {
            if {[info exists covered($name,[expr {$column + 1}],$row)]} {
                incr crossings(HORIZONTAL,$column,$row)
            }
        } elseif {[info exists covered($name,$column,[expr {$row + 1}])]} {
            incr crossings(VERTICAL,$column,$row)
        }
    }
}

# Router capacity and use of one direction in one gcell, summed over layers
proc gcell_tracks {direction column row} {
    global grid layers
    set capacity 0
    set usage 0
    foreach layer [dict get $layers $direction] {
        incr capacity [expr {int([$grid getCapacity $layer $column $row])}]
        incr usage [expr {int([$grid getUsage $layer $column $row])}]
    }
    return [list $capacity $usage]
}

# Index range of the gcells that lie within a span in database units
proc gcell_span {edges low high} {
    global units
    set first -1
    set last -1
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set middle [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]
        if {$middle >= $low && $middle <= $high} {
            if {$first < 0} {
                set first $index
            }
            set last $index
        }
    }
    if {$first < 0} {
        error "no gcell between [expr {$low / $units}] and [expr {$high / $units}] um"
    }
    return [list $first $last]
}

# Use of a box in one direction: at every cut across that direction, the
# wires through the cut against the tracks there. Gives the busiest cut and
# the mean over cuts, both as the router counts use (its reserve on each
# layer and the blockages included) and as signal wires alone, and the
# gcells' total overflow in the router's count.
proc region_use {direction x_span y_span} {
    global crossings
    lassign $x_span x_first x_last
    lassign $y_span y_first y_last
    set busiest 0.0
    set total 0.0
    set wire_busiest 0.0
    set wire_total 0.0
    set cuts 0
    set overflow 0
    if {$direction eq "HORIZONTAL"} {
        set outer [list $x_first $x_last]
        set inner [list $y_first $y_last]
    } else {
        set outer [list $y_first $y_last]
        set inner [list $x_first $x_last]
    }
    for {set cut [lindex $outer 0]} {$cut <= [lindex $outer 1]} {incr cut} {
        set capacity 0
        set usage 0
        set wires 0
        for {set along [lindex $inner 0]} {$along <= [lindex $inner 1]} {incr along} {
            if {$direction eq "HORIZONTAL"} {
                set gcell $cut,$along
            } else {
                set gcell $along,$cut
            }
            lassign [gcell_tracks $direction {*}[split $gcell ,]] gcell_capacity gcell_usage
            incr capacity $gcell_capacity
            incr usage $gcell_usage
            incr overflow [expr {max(0, $gcell_usage - $gcell_capacity)}]
            if {[info exists crossings($direction,$gcell)]} {
                incr wires $crossings($direction,$gcell)
            }
        }
        if {$capacity == 0} continue
        set share [expr {100.0 * $usage / $capacity}]
        set busiest [expr {max($busiest, $share)}]
        set total [expr {$total + $share}]
        set wire_share [expr {100.0 * $wires / $capacity}]
        set wire_busiest [expr {max($wire_busiest, $wire_share)}]
        set wire_total [expr {$wire_total + $wire_share}]
        incr cuts
    }
    if {$cuts == 0} {
        return {0.0 0.0 0.0 0.0 0}
    }
    return [list [format %.1f $busiest] [format %.1f [expr {$total / $cuts}]] \
        [format %.1f $wire_busiest] [format %.1f [expr {$wire_total / $cuts}]] $overflow]
}

# Regions from the placed macros: the spine between the engine row and the
# SRAM row over the die's width, each gap between neighbouring SRAMs and
# the two ends of the SRAM row, over the SRAMs' height
set srams {}
set engine_top 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $sram_master} {
        lappend srams [list [[$inst getBBox] xMin] [$inst getBBox]]
    } elseif {$name eq "cluster_engine"} {
        set engine_top [expr {max($engine_top, [[$inst getBBox] yMax])}]
    }
}
set srams [lmap item [lsort -integer -index 0 $srams] {lindex $item 1}]
if {[llength $srams] != 8 || $engine_top == 0} {
    error "expected eight SRAMs and the engine row"
}
set die [$block getDieArea]
set row_low [[lindex $srams 0] yMin]
set row_high [[lindex $srams 0] yMax]
set regions [list spine [list [$die xMin] $engine_top [$die xMax] $row_low]]
lappend regions west_end [list [$die xMin] $row_low [[lindex $srams 0] xMin] $row_high]
for {set index 1} {$index < 8} {incr index} {
    lappend regions gap$index [list [[lindex $srams $index-1] xMax] $row_low [[lindex $srams $index] xMin] $row_high]
}
lappend regions east_end [list [[lindex $srams end] xMax] $row_low [$die xMax] $row_high]

set report [open $out/route_usage.txt w]
puts $report [format "%-9s %7s %7s  %-23s  %-23s  %s" region width height "horizontal max/mean" "vertical max/mean" overflow]
puts $report [format "%-9s %7s %7s  %-23s  %-23s  %s" "" um um "router     wires" "router     wires" "h/v"]
foreach {name box} $regions {
    lassign $box x1 y1 x2 y2
    set x_span [gcell_span $grid_x $x1 $x2]
    set y_span [gcell_span $grid_y $y1 $y2]
    lassign [region_use HORIZONTAL $x_span $y_span] h_max h_mean h_wire_max h_wire_mean h_overflow
    lassign [region_use VERTICAL $x_span $y_span] v_max v_mean v_wire_max v_wire_mean v_overflow
    puts $report [format "%-9s %7.1f %7.1f  %5s/%-5s %5s/%-5s  %5s/%-5s %5s/%-5s  %d/%d" $name \
        [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}] \
        $h_max $h_mean $h_wire_max $h_wire_mean $v_max $v_mean $v_wire_max $v_wire_mean $h_overflow $v_overflow]
}
puts $report "
Shares in percent of the tracks through the region's cuts across each
direction, on met1 to met5: the router's use, with its reserve on each layer
and the blockages, and the signal wires alone, from the router's guides.
Overflow counts the router's use over the tracks, summed over gcells."
close $report
puts [read [open $out/route_usage.txt]]

# Picture: one pixel per gcell, the busier direction's signal wires against
# its tracks, green at 0%, yellow at 35% and red from 70%, magenta where the
# router's use passes the tracks, grey where a macro blocks met1 to met4
proc png_chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set lower_layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
set pixels ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    append pixels \x00
    for {set column 0} {$column < $columns} {incr column} {
        set share 0.0
        set over 0
        foreach direction {HORIZONTAL VERTICAL} {
            lassign [gcell_tracks $direction $column $row] capacity usage
            if {$usage > $capacity} {
                set over 1
            }
            if {$capacity > 0 && [info exists crossings($direction,$column,$row)]} {
                set share [expr {max($share, double($crossings($direction,$column,$row)) / $capacity)}]
            }
        }
        set blocked 1
        foreach layer $lower_layers {
            if {[$grid getUsage $layer $column $row] < [$grid getCapacity $layer $column $row]} {
                set blocked 0
            }
        }
        if {$over} {
            set colour {255 0 255}
        } elseif {$blocked && $share == 0.0} {
            set colour {110 110 110}
        } elseif {$share <= 0.35} {
            set colour [list [expr {int(255 * $share / 0.35)}] 200 0]
        } else {
            set colour [list 255 [expr {int(200 * max(0.0, 0.7 - $share) / 0.35)}] 0]
        }
        append pixels [binary format ccc {*}$colour]
    }
}
set picture [open $out/congestion.png wb]
puts -nonewline $picture "\x89PNG\r\n\x1a\n"
puts -nonewline $picture [png_chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
puts -nonewline $picture [png_chunk IDAT [zlib compress $pixels]]
puts -nonewline $picture [png_chunk IEND ""]
close $picture
puts "picture: $out/congestion.png, $columns x $rows gcells"
