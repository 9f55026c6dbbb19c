# Spare clusters of the top by floorplan region

# Mix and count. Only the final stage reads them, so a change of the pool
# reruns no earlier stage.
# The mix holds one part of each of the top's change cases whole: a seed's
# peak rule, a pair of the sorter's tie order, a status counter and a
# readout field, with buffers for long wires, reset flops, delay cells and
# a diode. It holds four seeds' parts of the plateau rule, so that all
# eight go into the two clusters beside the comparators. With two a
# cluster, four parts stood 300 to 440 um from the sums that they read, and
# the ECO's repair found 78 nets over their limits and ran out of spare
# buffers. The peak rule's inverters, OAI and AOI are sized so that the six
# clusters within reach of the above_previous registers hold all eight of
# its parts. The drive strengths are one step above the smallest,
# because a spare usually drives a longer wire than a placed gate. XOR and
# XNOR are the smallest, since inside a part they drive only the next gate
# of their own cluster; with the larger ones synthesis builds an equality
# from OAI and NAND pairs, and the plateau rule took 30 cells a seed
# instead of 17.
set spare_clusters 29

# Reach of a spare (um): the longest run to a spare and back that the top's
# change cases carry at ss (make spares-reach, which also holds this figure
# and TOP_SPARE_DISTANCE_MAX in mk/targets.mk to its derivation)
set spare_reach 650
set spare_cluster {
    sky130_fd_sc_hd__xnor2_1       48
    sky130_fd_sc_hd__inv_2         18
    sky130_fd_sc_hd__xor2_1         8
    sky130_fd_sc_hd__o21ai_2        12
    sky130_fd_sc_hd__a21oi_2        8
    sky130_fd_sc_hd__nand2_2        6
    sky130_fd_sc_hd__or2_2          8
    sky130_fd_sc_hd__and2_2         4
    sky130_fd_sc_hd__nor2_2         4
    sky130_fd_sc_hd__nand4_2        12
    sky130_fd_sc_hd__buf_4          8
    sky130_fd_sc_hd__a22oi_2        4
    sky130_fd_sc_hd__nand3_2        2
    sky130_fd_sc_hd__nor3_2         4
    sky130_fd_sc_hd__mux2_2         2
    sky130_fd_sc_hd__fa_2           2
    sky130_fd_sc_hd__sdfrtp_1       2
    sky130_fd_sc_hd__dlygate4sd3_1  2
    sky130_fd_sc_hd__diode_2        1
}


# Region of a cell at (x, y), from the placed macros: the north margin
# above the SRAM row, each SRAM gap with the foot of the spine below it,
# the aligner's band west of the engine row and the sorter's band east of
# it, and the spine under each SRAM slice between them. A gap's foot is
# as deep as two gap widths and one gap width to either side of its
# centre, which takes in the capture registers below the gap.
proc spare_region_of {x y} {
    upvar rows rows
    dict with rows {
        if {$y > $row_high} {
            return north
        }
        if {$y >= $row_low - 2 * $gap_width} {
            set index 0
            foreach gap $gaps {
                lassign $gap low high
                if {abs(2 * $x - $low - $high) <= 2 * ($high - $low)} {
                    return gap$index
                }
                incr index
            }
        }
        if {$x < $engine_low} {
            return west
        }
        if {$x > $engine_high} {
            return east
        }
        set index 0
        foreach gap [lrange $gaps 1 end-1] {
            lassign $gap low high
            if {2 * $x < $low + $high} break
            incr index
        }
        return spine$index
    }
}

# Centres of the clusters. Every region gets one cluster. While some cell
# lies beyond the reach of every cluster, one cluster goes to the cell
# nearest to the centre of gravity of all such cells. Each further cluster
# goes to the region with the most logic area per cluster, and within a
# region the clusters follow spare_regions. The reach is kept 60 um short,
# since a cluster's spares spread up to about 110 um (x and y extent
# together) around its centre.
proc spare_centres {} {
    set design [ord::get_db_block]
    set units [$design getDbUnitsPerMicron]
    set srams {}
    set engines {}
    foreach inst [$design getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set extent [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        if {[string match sky130_sram_* [$master getName]]} {
            lappend srams $extent
        } else {
            lappend engines $extent
        }
    }
    if {[llength $srams] < 2 || ![llength $engines]} {
        error "spares: [llength $srams] SRAMs and [llength $engines] engines placed, no floorplan regions"
    }
    set srams [lsort -integer -index 0 $srams]
    set core [$design getCoreArea]
    set gaps [list [list [$core xMin] [lindex $srams 0 0]]]
    foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
        lappend gaps [list [lindex $west 1] [lindex $east 0]]
    }
    lappend gaps [list [lindex $srams end 1] [$core xMax]]
    set rows [dict create \
        row_low [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 2}]] \
        row_high [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 3}]] \
        engine_low [tcl::mathfunc::min {*}[lmap engine $engines {lindex $engine 0}]] \
        engine_high [tcl::mathfunc::max {*}[lmap engine $engines {lindex $engine 1}]] \
        gap_width [expr {[lindex $gaps 1 1] - [lindex $gaps 1 0]}] \
        gaps $gaps]

    set members [dict create]
    set areas [dict create]
    foreach cell [spare_logic_cells] {
        set region [spare_region_of {*}[lrange $cell 0 1]]
        dict lappend members $region $cell
        dict incr areas $region [lindex $cell 2]
    }
    set regions [lsort -dictionary [dict keys $members]]
    set area_unit [expr {double($units) * $units}]
    if {$::spare_clusters < [llength $regions]} {
        error "spares: $::spare_clusters clusters for [llength $regions] regions"
    }
    set cover [expr {($::spare_reach - 60) * $units}]
    set all_cells [concat {*}[dict values $members]]
    set uncovered {}
    set extra 0
    while {1} {
        set counts [dict create]
        foreach region $regions {
            dict set counts $region 1
        }
        for {set cluster [expr {[llength $regions] + $extra}]} {$cluster < $::spare_clusters} {incr cluster} {
            set best ""
            foreach region $regions {
                set share [expr {double([dict get $areas $region]) / [dict get $counts $region]}]
                if {$best eq "" || $share > $best_share} {
                    set best $region
                    set best_share $share
                }
            }
            dict incr counts $best
        }
        set centres {}
        set lines {}
        foreach region $regions {
            set count [dict get $counts $region]
            foreach point [spare_regions [dict get $members $region] $count] {
                lappend centres $point
                lappend lines [format "in %s (%d cells, %.0f um2, %d clusters)" $region [llength [dict get $members $region]] \
                    [expr {[dict get $areas $region] / $area_unit}] $count]
            }
        }
        foreach group $uncovered {
            lappend centres {*}[spare_regions $group 1]
            lappend lines "for [llength $group] cells beyond the reach"
        }
        set beyond {}
        foreach cell $all_cells {
            lassign $cell x y
            set near 0
            foreach centre $centres {
                if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $cover} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend beyond $cell
            }
        }
        if {![llength $beyond]} break
        incr extra
        if {[llength $regions] + $extra > $::spare_clusters} {
            error "spares: [llength $beyond] cells beyond the reach of $::spare_clusters clusters"
        }
        lappend uncovered $beyond
    }
    set index 0
    foreach point $centres line $lines {
        puts [format "spares: cluster %d %s at %.1f, %.1f um" [incr index] $line {*}[lmap value $point {expr {double($value) / $units}}]]
    }
    return $centres
}
