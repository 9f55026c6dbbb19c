# Spare pool of a level against the plan in flow/lib/spares.tcl.
# FLOW_BLOCK names the level, FLOW_STAGE the stage (default final) and
# SPARE_DB another database of it (the ECO'd engine). SPARE_DISTANCE_MAX
# bounds the distance from any placed cell to the nearest free spare of each
# type (um). FLOW_CASE may name a Tcl file that edits the design first.

source flow/lib/setup.tcl
source flow/lib/spares.tcl

set failures 0
proc fail {text} {
    global failures
    incr failures
    if {$failures <= 60} {
        puts "FAIL $text"
    }
}

# Limit
set limit ""
if {[info exists ::env(SPARE_DISTANCE_MAX)] && $::env(SPARE_DISTANCE_MAX) ne ""} {
    set limit $::env(SPARE_DISTANCE_MAX)
    if {![regexp {^[0-9]+(\.[0-9]+)?$} $limit]} {
        puts "FAIL unparsed limit SPARE_DISTANCE_MAX=$limit, expected a distance in um"
        exit 1
    }
}

# Plan: every spare's name and master
if {![info exists spare_clusters] || ![string is integer -strict $spare_clusters] || $spare_clusters < 1} {
    puts "FAIL no spare clusters planned in flow/$block/setup.tcl"
    exit 1
}
set planned [dict create]
set planned_counts [dict create]
set cluster 0
foreach mix [spare_plan] {
    incr cluster
    foreach {master number} $mix {
        regsub {^sky130_fd_sc_hd__} $master {} short
        dict incr planned_counts $master $number
        for {set copy 1} {$copy <= $number} {incr copy} {
            dict set planned ${spare_prefix}${cluster}_${short}_$copy $master
        }
    }
}
set cluster_count $cluster

# Database
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
set database $build/$stage/$block.odb
if {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne ""} {
    set database $::env(SPARE_DB)
}
if {![file readable $database]} {
    puts "FAIL can't read $database"
    exit 1
}
read_db $database
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    source $::env(FLOW_CASE)
}
set block_db [ord::get_db_block]
if {[$block_db getName] ne $block} {
    puts "FAIL $database holds [$block_db getName], not $block"
    exit 1
}
set units [$block_db getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_name {net} {
    expr {$net eq "NULL" || $net eq "" ? "" : [$net getName]}
}

# Spares and tie cells by name against the plan
set spares {}
set ties [dict create]
set found [dict create]
set counts [dict create]
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    set master [[$inst getMaster] getName]
    if {[regexp "^${spare_prefix}(\[0-9\]+)_tie\$" $name -> cluster] && $cluster >= 1 && $cluster <= $cluster_count} {
        if {$master ne $spare_tie} {
            fail "tie cell $name is a $master, not a $spare_tie"
            continue
        }
        dict set ties $cluster $inst
        continue
    }
    if {![dict exists $planned $name]} {
        fail "spare $name ($master) is outside the plan"
        continue
    }
    dict set found $name 1
    if {[dict get $planned $name] ne $master} {
        fail "spare $name is a $master, not a [dict get $planned $name]"
        continue
    }
    regexp "^${spare_prefix}(\[0-9\]+)_" $name -> cluster
    dict incr counts $master
    lappend spares [list $inst $master $cluster]
}
set missing [dict create]
dict for {name master} $planned {
    if {![dict exists $found $name]} {
        dict lappend missing $master $name
    }
}
dict for {master names} $missing {
    set shown [join [lrange $names 0 3] {, }]
    if {[llength $names] > 4} {
        append shown " and [expr {[llength $names] - 4}] more"
    }
    fail "$master spares missing: $shown"
}
set missing {}
for {set cluster 1} {$cluster <= $cluster_count} {incr cluster} {
    if {![dict exists $ties $cluster]} {
        lappend missing $cluster
    }
}
if {[llength $missing]} {
    fail "no tie cell in cluster [join $missing { }]"
}

# Tie cells and their nets: the low net driven by LO alone and the high
# net by HI alone, each reaching only the spares of its own cluster and
# the inputs of the logic that a change tied to it
set tie_uses {}
dict for {cluster tie} $ties {
    foreach {tie_pin level} {LO low HI high} {
        set tie_name ${spare_prefix}${cluster}_$level
        set tie_net [[$tie findITerm $tie_pin] getNet]
        if {[net_name $tie_net] ne $tie_name} {
            fail "tie cell [$tie getName] drives [expr {[net_name $tie_net] eq "" ? "nothing" : [net_name $tie_net]}] from $tie_pin, not $tie_name"
            continue
        }
        set outside {}
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$inst eq $tie && [[$iterm getMTerm] getName] eq $tie_pin} continue
            if {![string match ${spare_prefix}* [$inst getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend tie_uses "used tie $tie_name: $pin"
                continue
            }
            if {![regexp "^${spare_prefix}(\[0-9\]+)_" [$inst getName] -> owner] || $owner != $cluster \
                || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                lappend outside $pin
            }
        }
        foreach bterm [$tie_net getBTerms] {
            lappend outside "port [$bterm getName]"
        }
        if {[llength $outside]} {
            set outside [lsort -dictionary $outside]
            set shown [lrange $outside 0 2]
            if {[llength $outside] > 3} {
                lappend shown ...
            }
            fail "$tie_name reaches pins outside cluster $cluster: [join $shown {, }]"
        }
        if {![$tie_net isDoNotTouch]} {
            fail "$tie_name is not dont_touch"
        }
    }
    if {![$tie isDoNotTouch]} {
        fail "tie cell [$tie getName] is not dont_touch"
    }
    if {[$tie getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
        fail "tie cell [$tie getName] is [string tolower [$tie getPlacementStatus]]"
    }
}

# Free and used spares. A spare is used when its output drives a load, or,
# for a cell without an output (the diode), when its input is on a net of
# the logic. A spare that is not used must have every input on its own
# cluster's low net.
set used [dict create]
set free [dict create]
set used_lines {}
foreach spare $spares {
    lassign $spare inst master cluster
    set name [$inst getName]
    set low_name ${spare_prefix}${cluster}_low
    set inputs {}
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName] [net_name $net]
            continue
        }
        lappend outputs [$mterm getName] [net_name $net]
        if {[net_name $net] ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set loaded 1
        }
    }
    if {[llength $outputs] == 0} {
        foreach {pin net} $inputs {
            if {$net ne "" && ![regexp "^${spare_prefix}\[0-9\]+_(low|high)\$" $net]} {
                set loaded 1
            }
        }
    }

    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
        fail "spare $name is [string tolower [$inst getPlacementStatus]]"
        set loaded -1
    }
    if {[[$inst getMaster] isSequential]} {
        if {[$inst isDoNotTouch]} {
            fail "spare flop $name is dont_touch"
        }
    } elseif {![$inst isDoNotTouch]} {
        fail "spare $name is not dont_touch"
    }

    if {$loaded == 1} {
        dict lappend used $master $inst
        set pins {}
        foreach {pin net} $inputs {
            if {$net eq ""} {
                fail "used spare $name has input $pin open"
            }
            lappend pins "$pin=[expr {$net eq "" ? "open" : $net}]"
        }
        foreach {pin net} $outputs {
            lappend pins "$pin=[expr {$net eq "" ? "open" : $net}]"
        }
        lappend used_lines "used $name ($master): [join $pins { }]"
        continue
    }
    set off [dict create]
    foreach {pin net} $inputs {
        set tie_name [spare_tie_net $cluster $pin]
        if {$net ne $tie_name} {
            dict lappend off "[expr {$net eq "" ? "open" : "on $net"}], not on $tie_name" $pin
        }
    }
    if {[dict size $off]} {
        set text {}
        dict for {where pins} $off {
            lappend text "[join $pins { }] $where"
        }
        fail "free spare $name: [join $text {; }]"
        continue
    }
    if {$loaded == 0} {
        dict lappend free $master $inst
    }
}
foreach line [concat $used_lines $tie_uses] {
    puts $line
}

# Placed logic by bucket, about 16 cells to a bucket, each with the box of
# its cells
set cells [spare_logic_cells]
if {[llength $cells] == 0} {
    puts "FAIL no placed logic in $database"
    exit 1
}
set xs [lmap cell $cells {lindex $cell 0}]
set ys [lmap cell $cells {lindex $cell 1}]
set x0 [tcl::mathfunc::min {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
set size [expr {max(1, int(sqrt(double($width) * $height * 16 / [llength $cells])))}]
set members [dict create]
foreach x $xs y $ys {
    dict lappend members "[expr {($x - $x0) / $size}] [expr {($y - $y0) / $size}]" $x $y
}
set buckets {}
dict for {key points} $members {
    set bucket_xs [lmap {x y} $points {set x}]
    set bucket_ys [lmap {x y} $points {set y}]
    lappend buckets [list [tcl::mathfunc::min {*}$bucket_xs] [tcl::mathfunc::min {*}$bucket_ys] \
        [tcl::mathfunc::max {*}$bucket_xs] [tcl::mathfunc::max {*}$bucket_ys] $points]
}

# Largest distance from a placed cell to the nearest free spare of a type.
# Every cell of a bucket has a spare within the bucket's reach (the least,
# over the spares, of the distance to the bucket's farthest corner), so a
# bucket whose reach is below the largest distance found so far is
# skipped, and only spares that come within its reach of the box are tried.
proc largest_distance {spare_points} {
    global buckets
    set reaches {}
    set index 0
    foreach bucket $buckets {
        lassign $bucket left bottom right top
        set reach inf
        foreach {x y} $spare_points {
            set far [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
            if {$far < $reach} {
                set reach $far
            }
        }
        lappend reaches [list $reach $index]
        incr index
    }
    set largest -1
    set farthest {}
    foreach entry [lsort -real -decreasing -index 0 $reaches] {
        lassign $entry reach index
        if {$reach <= $largest} break
        lassign [lindex $buckets $index] left bottom right top points
        set near {}
        foreach {x y} $spare_points {
            set gap [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
            if {$gap <= $reach} {
                lappend near $x $y
            }
        }
        foreach {x y} $points {
            set best inf
            foreach {spare_x spare_y} $near {
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            if {$best > $largest} {
                set largest $best
                set farthest [list $x $y]
            }
        }
    }
    list $largest $farthest
}

# Table, then the types beyond the limit
puts ""
puts "spares of $block in $database: $cluster_count clusters, [dict size $ties] tie cells, [llength $cells] placed cells"
puts [format "%-30s %7s %6s %5s %5s %14s %10s  %s" type planned count used free "distance (um)" "limit (um)" \
    "farthest cell at (um)"]
set beyond {}
foreach {master number} $planned_counts {
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    set used_count [expr {[dict exists $used $master] ? [llength [dict get $used $master]] : 0}]
    set free_spares [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
    set spare_points [concat {*}[lmap inst $free_spares {centre $inst}]]
    if {[llength $spare_points] == 0} {
        set shown -
        set at -
        lappend beyond "$master: no free spare"
    } else {
        lassign [largest_distance $spare_points] largest farthest
        set distance [expr {double($largest) / $units}]
        set shown [format %.1f $distance]
        set at [format "%.1f, %.1f" {*}[lmap value $farthest {expr {double($value) / $units}}]]
        if {$limit ne "" && $distance > $limit} {
            lappend beyond "$master: largest distance to a free spare above the limit of $limit um"
        }
    }
    puts [format "%-30s %7d %6d %5d %5d %14s %10s  %s" $master $number $count $used_count \
        [llength $free_spares] $shown [expr {$limit eq "" ? "-" : $limit}] $at]
}
foreach text $beyond {
    fail $text
}

# Clusters: the centre of the tie cell, and the spares used in each
puts ""
puts [format "%-8s %18s %6s %5s" cluster "tie cell at (um)" spares used]
dict for {cluster tie} $ties {
    set members 0
    set taken 0
    foreach spare $spares {
        if {[lindex $spare 2] != $cluster} continue
        incr members
        set master [lindex $spare 1]
        if {[dict exists $used $master] && [lindex $spare 0] in [dict get $used $master]} {
            incr taken
        }
    }
    if {$members > 1 || $taken > 0} {
        puts [format "%-8s %18s %6d %5d" $cluster [format "%.1f, %.1f" {*}[lmap value [centre $tie] {expr {double($value) / $units}}]] $members $taken]
    }
}

if {$failures} {
    puts "SPARE CHECK FAILED: $failures"
    exit 1
}
puts "SPARE CHECK PASSED"
