# Spare cells for changes in the metal layers only

# Each level's settings give its cluster ($spare_cluster: master and count)
# and the number of clusters. The tie cell's low output holds every input,
# and its high output the active-low resets of the flops.
set spare_prefix spare_
set spare_tie sky130_fd_sc_hd__conb_1

# Tie net of a spare's input: the high one for active-low resets and sets
proc spare_tie_net {cluster pin} {
    global spare_prefix
    return ${spare_prefix}${cluster}_[expr {$pin in {RESET_B SET_B} ? "high" : "low"}]
}

# Cells that count as placed logic: standard cells, without taps, fill and
# earlier spares
proc spare_logic_cells {} {
    global spare_prefix
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match *tap* [$master getName]]} continue
        if {[string match $spare_prefix* [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {[$master getWidth] * [$master getHeight]}]]
    }
    return $cells
}

# Regions of equal logic area: the cells are cut at the median of the
# longer side of their box, and each part gets clusters in proportion to
# its area, until every part holds one. Returns, for each part, the place
# of its cell nearest to its centre of gravity, since the centre itself
# may fall on a macro.
proc spare_regions {cells count} {
    if {$count == 1} {
        set x 0.0
        set y 0.0
        set area 0.0
        foreach cell $cells {
            lassign $cell cell_x cell_y cell_area
            set x [expr {$x + $cell_x * $cell_area}]
            set y [expr {$y + $cell_y * $cell_area}]
            set area [expr {$area + $cell_area}]
        }
        set x [expr {$x / $area}]
        set y [expr {$y / $area}]
        set best [lindex $cells 0]
        foreach cell $cells {
            if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
                set best $cell
            }
        }
        return [list [lrange $best 0 1]]
    }
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cells]
    set lower_count [expr {$count / 2}]
    set total 0.0
    foreach cell $sorted {
        set total [expr {$total + [lindex $cell 2]}]
    }
    set share [expr {$total * $lower_count / $count}]
    set area 0.0
    set cut 0
    foreach cell $sorted {
        set area [expr {$area + [lindex $cell 2]}]
        incr cut
        if {$area >= $share} break
    }
    concat [spare_regions [lrange $sorted 0 [expr {$cut - 1}]] $lower_count] \
        [spare_regions [lrange $sorted $cut end] [expr {$count - $lower_count}]]
}

# Spares after global placement, at the centre of each region, before
# legalization. Every input is tied low, outputs stay open, and every spare
# but the flop is dont_touch, so that no later repair, buffering or removal
# step takes it. A dont_touch flop would stop the tree builder; the spare
# flop's clock is tied, so no step sees it as a sink.
proc place_spares {count} {
    global spare_prefix spare_cluster spare_tie
    set block [ord::get_db_block]
    set db [ord::get_db]
    set centres [spare_regions [spare_logic_cells] $count]
    set index 0
    foreach centre $centres {
        incr index
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${spare_prefix}${index}_tie]
        set ties [dict create]
        foreach {pin level} {LO low HI high} {
            set net [odb::dbNet_create $block ${spare_prefix}${index}_$level]
            [$tie findITerm $pin] connect $net
            dict set ties [$net getName] $net
        }
        set members [list $tie]
        foreach {master_name number} $spare_cluster {
            set master [$db findMaster $master_name]
            regsub {^sky130_fd_sc_hd__} $master_name {} short
            for {set copy 1} {$copy <= $number} {incr copy} {
                set inst [odb::dbInst_create $block $master ${spare_prefix}${index}_${short}_$copy]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                        [$inst findITerm [$mterm getName]] connect [dict get $ties [spare_tie_net $index [$mterm getName]]]
                    }
                }
                lappend members $inst
            }
        }
        foreach inst $members {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
            if {![[$inst getMaster] isSequential]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        set_dont_touch [get_nets [dict keys $ties]]
    }
    puts "spares: $count clusters of [expr {[llength $spare_cluster] / 2}] types"
}
