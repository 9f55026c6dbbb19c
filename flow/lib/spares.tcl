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

# Mix of every cluster, by index: the logic clusters first, then one
# cluster for each point of the buffer grid, where a level has one
proc spare_plan {} {
    set plan {}
    for {set cluster 1} {$cluster <= $::spare_clusters} {incr cluster} {
        lappend plan $::spare_cluster
    }
    if {[info exists ::spare_grid]} {
        lassign $::spare_grid master columns rows
        for {set point 0} {$point < $columns * $rows} {incr point} {
            lappend plan [list $master 1]
        }
    }
    return $plan
}

# Points of the buffer grid over the placed logic, each moved to the
# logic cell nearest to it
proc spare_grid_points {cells} {
    if {![info exists ::spare_grid]} {
        return {}
    }
    lassign $::spare_grid master columns rows
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y_low}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_low + ($column + 0.5) * $width / $columns}]
            set y [expr {$y_low + ($row + 0.5) * $height / $rows}]
            set best [lindex $cells 0]
            foreach cell $cells {
                if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
                    set best $cell
                }
            }
            lappend points [lrange $best 0 1]
        }
    }
    return $points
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

# Centres of the clusters: regions of equal logic area, unless the level
# has rules of its own in flow/LEVEL/spares.tcl, which then defines this
# procedure again
proc spare_centres {} {
    spare_regions [spare_logic_cells] $::spare_clusters
}
if {[file exists flow/$block/spares.tcl]} {
    source flow/$block/spares.tcl
}

# Free stretches of each row on the legalized placement: {Y {ORIENT
# {X_LOW X_HIGH} ...}}, with one site kept clear on each side of every
# placed cell. A row that macros cut into pieces (the top's south band)
# has one piece for each stretch between them.
proc spare_free_rows {} {
    set block [ord::get_db_block]
    set rows [dict create]
    set taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces {}
        if {[dict exists $rows [$box yMin]]} {
            set pieces [lindex [dict get $rows [$box yMin]] 1]
        }
        lappend pieces [list [$box xMin] [$box xMax]]
        dict set rows [$box yMin] [list [$row getOrient] $pieces [[$row getSite] getWidth]]
        dict set taken [$box yMin] {}
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
    set first_y [lindex $row_ys 0]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        set y [expr {$first_y + max(0, ([$box yMin] - $first_y) / $row_height) * $row_height}]
        for {} {$y < [$box yMax]} {incr y $row_height} {
            if {![dict exists $rows $y]} continue
            set site [lindex [dict get $rows $y] 2]
            dict lappend taken $y [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
        }
    }
    set free [dict create]
    dict for {y row} $rows {
        lassign $row orient pieces site
        set gaps {}
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece low high
            set start $low
            foreach span [lsort -integer -index 0 [dict get $taken $y]] {
                lassign $span from to
                if {$to <= $low || $from >= $high} continue
                if {$from > $start} {
                    lappend gaps [list $start $from]
                }
                set start [expr {max($start, $to)}]
            }
            if {$high > $start} {
                lappend gaps [list $start $high]
            }
        }
        dict set free $y [list $orient $site $gaps]
    }
    return $free
}

# Place an instance in the free site nearest to a point and take the site
# out of the free rows
proc spare_take_site {inst x y} {
    upvar free free
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y row} $free {
        set row_distance [expr {abs($row_y - $y)}]
        if {[llength $best] && $row_distance >= [lindex $best 0]} continue
        lassign $row orient site gaps
        set index 0
        foreach gap $gaps {
            lassign $gap low high
            set left [expr {int(ceil(double($low) / $site)) * $site}]
            set right [expr {int(floor(double($high - $width) / $site)) * $site}]
            if {$right >= $left} {
                set place [expr {min(max($x - $width / 2, $left), $right)}]
                set place [expr {$left + (($place - $left) / $site) * $site}]
                set distance [expr {$row_distance + abs($place + $width / 2 - $x)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $row_y $index $place $orient $site]
                }
            }
            incr index
        }
    }
    if {![llength $best]} {
        error "no free site for [$inst getName]"
    }
    lassign $best distance row_y index place orient site
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    lassign [dict get $free $row_y] orient site gaps
    lassign [lindex $gaps $index] low high
    set pieces {}
    if {$place - $site > $low} {
        lappend pieces [list $low [expr {$place - $site}]]
    }
    if {$high > $place + $width + $site} {
        lappend pieces [list [expr {$place + $width + $site}] $high]
    }
    dict set free $row_y [list $orient $site [lreplace $gaps $index $index {*}$pieces]]
}

# Spares on a routed layout, each in the free site nearest to its
# cluster's centre, so that no placed cell moves. Every input
# is tied low, outputs stay open, and every spare but the flop is
# dont_touch, so that no later repair, buffering or removal step takes it.
# A dont_touch flop would stop the tree builder; the spare flop's clock is
# tied, so no step sees it as a sink.
proc place_spares {centres} {
    global spare_prefix spare_tie
    set block [ord::get_db_block]
    set db [ord::get_db]
    set centres [concat $centres [spare_grid_points [spare_logic_cells]]]
    set count [llength $centres]
    set free [spare_free_rows]
    set index 0
    foreach centre $centres mix [spare_plan] {
        incr index
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${spare_prefix}${index}_tie]
        set ties [dict create]
        foreach {pin level} {LO low HI high} {
            set net [odb::dbNet_create $block ${spare_prefix}${index}_$level]
            [$tie findITerm $pin] connect $net
            dict set ties [$net getName] $net
        }
        set members [list $tie]
        foreach {master_name number} $mix {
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
            spare_take_site $inst {*}$centre
            if {![[$inst getMaster] isSequential]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        set_dont_touch [get_nets [dict keys $ties]]
    }
    puts "spares: $count clusters"
}
