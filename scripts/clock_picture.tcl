# Picture of a level's routed clock wires as an SVG, from its final layout

set level $::env(PICTURE_LEVEL)
set source $::env(PICTURE_DB)
set output $::env(PICTURE_OUT)
set clock_ports $::env(PICTURE_CLOCKS)
set width 1600.0

read_db $source
set design [ord::get_db_block]
set units [expr {double([$design getDbUnitsPerMicron])}]
set die [$design getDieArea]
set scale [expr {$width / [$die dx]}]
set height [expr {[$die dy] * $scale}]

proc x_of {value} {
    global scale die
    format %.1f [expr {($value - [$die xMin]) * $scale}]
}

proc y_of {value} {
    global scale die height
    format %.1f [expr {$height - ($value - [$die yMin]) * $scale}]
}

# Clock nets: from each clock port through repeaters and clock gates down
# to the sinks, each net classed by what drives it. The port's own net and
# the nets of the designed trunk (cells named clock_*) are the trunk. The
# tree builder names its buffers clkbuf_leaf_* at the last level and
# clkbuf_<level>_* above it.
set repeater {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}
set gate {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}

proc cell_kind {inst} {
    global gate
    set name [$inst getName]
    if {[regexp $gate [[$inst getMaster] getName]]} {
        return gate
    } elseif {[string match clock_* $name]} {
        return trunk
    } elseif {[string match clkbuf_leaf_* $name]} {
        return leaf
    } elseif {[string match clkbuf_* $name]} {
        return branch
    }
    return other
}

set nets {}
set tree_cells {}
foreach port $clock_ports {
    set bterm [$design findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port in $source"
    }
    set sinks 0
    set pending [list [list [$bterm getNet] trunk]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net kind
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] [list $net $kind]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp $repeater $master] && $pin eq "A"} {
                set next [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            } elseif {[regexp $gate $master] && $pin eq "CLK"} {
                set next [$inst findITerm GCLK]
            } else {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    incr sinks
                }
                continue
            }
            dict set tree_cells [$inst getName] [list $inst [cell_kind $inst]]
            if {[$next getNet] ne "NULL"} {
                lappend pending [list [$next getNet] [cell_kind $inst]]
            }
        }
    }
    if {$sinks == 0} {
        error "clock port $port reaches no clock pin in $source"
    }
    puts "clock port $port: $sinks clock pins"
}

# Macros, for the outlines and for the wire over them
set macros {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Wire segments by class and direction, as centre lines in picture
# coordinates. Each is drawn at a width by class, since the wires' own
# widths come to under a pixel, and vias are left out. Lengths are counted
# on the shapes themselves, by layer, and also where they lie over a macro.
set classes {trunk gate branch leaf other}
set segments {}
set net_count {}
set length {}
set over_macros {}
foreach class $classes {
    dict set segments "$class h" {}
    dict set segments "$class v" {}
    dict set net_count $class 0
    dict set cell_count $class 0
}
dict for {name item} $tree_cells {
    dict incr cell_count [lindex $item 1]
}
set unrouted {}
foreach {name item} $nets {
    lassign $item net class
    dict incr net_count $class
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {$x2 - $x1 >= $y2 - $y1} {
            set direction h
            set y1 [set y2 [expr {($y1 + $y2) / 2}]]
            set along [expr {$x2 - $x1}]
        } else {
            set direction v
            set x1 [set x2 [expr {($x1 + $x2) / 2}]]
            set along [expr {$y2 - $y1}]
        }
        dict incr length [list $class $layer] $along
        foreach macro $macros {
            set box [$macro getBBox]
            set left [expr {max($x1, [$box xMin])}]
            set right [expr {min($x2, [$box xMax])}]
            set bottom [expr {max($y1, [$box yMin])}]
            set top [expr {min($y2, [$box yMax])}]
            if {$left > $right || $bottom > $top} continue
            dict incr over_macros [list $class [[$macro getMaster] getName] $layer] [expr {$right - $left + $top - $bottom}]
        }
        if {$direction eq "h"} {
            dict lappend segments "$class h" [y_of $y1] [list [x_of $x1] [x_of $x2]]
        } else {
            dict lappend segments "$class v" [x_of $x1] [list [y_of $y2] [y_of $y1]]
        }
    }
}
if {[llength $unrouted]} {
    puts "clock nets without a routed wire: [llength $unrouted] ([lrange $unrouted 0 9])"
}

# Collinear segments that touch or overlap are merged into one, and each
# class becomes a single path of moves and horizontal or vertical runs
proc merged_path {lines direction} {
    set path {}
    set by_position {}
    foreach {position span} $lines {
        dict lappend by_position $position $span
    }
    set count 0
    foreach position [lsort -real [dict keys $by_position]] {
        set spans [lsort -real -index 0 [dict get $by_position $position]]
        set start ""
        foreach span $spans {
            lassign $span low high
            if {$start ne "" && $low <= $end + 0.1} {
                set end [expr {max($end, $high)}]
                continue
            }
            if {$start ne ""} {
                append path [run $direction $position $start $end]
                incr count
            }
            set start $low
            set end $high
        }
        append path [run $direction $position $start $end]
        incr count
    }
    list $path $count
}

proc run {direction position start end} {
    if {$end - $start < 0.1} {
        set end [expr {$start + 0.1}]
    }
    set end [format %.1f $end]
    if {$direction eq "h"} {
        return "M$start $position\H$end"
    }
    return "M$position $start\V$end"
}

set colours {trunk #d62728 gate #2ca02c branch #9467bd leaf #1f77b4 other #ff7f0e}
set strokes {trunk 2.4 gate 1.2 branch 1.0 leaf 0.5 other 1.0}
set squares {trunk 5 gate 4 branch 4 leaf 3 other 3}
set labels {
    trunk "designed trunk (clock port and clock_* cells)"
    gate "clock gate outputs"
    branch "tree builder branches (other clkbuf_* cells)"
    leaf "tree builder leaves (clkbuf_leaf_* cells)"
    other "other cells on clock nets"
}

set shown [lmap class $classes { expr {[dict get $net_count $class] + [dict get $cell_count $class] ? $class : [continue]} }]
set legend_height [expr {16 + 24 * (([llength $shown] + 1) / 2)}]

set stream [open $output w]
puts $stream "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[format %.0f $width]\" height=\"[format %.0f [expr {$height + $legend_height}]]\"\
    font-family=\"sans-serif\" font-size=\"12\">"
puts $stream "<!-- Generated by scripts/clock_picture.tcl (make clock-picture-$level) from the routed clock wires of the final layout -->"
puts $stream "<rect width=\"100%\" height=\"100%\" fill=\"white\"/>"
puts $stream "<rect x=\"0\" y=\"0\" width=\"[format %.1f $width]\" height=\"[format %.1f $height]\" fill=\"none\" stroke=\"black\"/>"

# Macros
foreach inst $macros {
    set box [$inst getBBox]
    set x [x_of [$box xMin]]
    set y [y_of [$box yMax]]
    puts $stream "<rect x=\"$x\" y=\"$y\" width=\"[format %.1f [expr {[$box dx] * $scale}]]\"\
        height=\"[format %.1f [expr {[$box dy] * $scale}]]\" fill=\"#f6f4ee\" stroke=\"#888888\"/>"
    puts $stream "<text x=\"[format %.1f [expr {$x + 4}]]\" y=\"[format %.1f [expr {$y + 14}]]\" fill=\"#888888\">[$inst getName]</text>"
}

# Wires, leaves first so that the trunk lies on top
set drawn 0
foreach class [lreverse $classes] {
    set path ""
    foreach direction {h v} {
        lassign [merged_path [dict get $segments "$class $direction"] $direction] part count
        append path $part
        incr drawn $count
    }
    if {$path eq ""} continue
    puts $stream "<path d=\"$path\" fill=\"none\" stroke=\"[dict get $colours $class]\"\
        stroke-width=\"[dict get $strokes $class]\" stroke-linecap=\"square\"/>"
}
if {$drawn == 0} {
    error "no routed clock wire in $source"
}

# Tree cells as squares by kind
foreach class [lreverse $classes] {
    set side [dict get $squares $class]
    set group ""
    dict for {name item} $tree_cells {
        lassign $item inst kind
        if {$kind ne $class} continue
        set box [$inst getBBox]
        set x [format %.1f [expr {[x_of [expr {([$box xMin] + [$box xMax]) / 2}]] - $side / 2.0}]]
        set y [format %.1f [expr {[y_of [expr {([$box yMin] + [$box yMax]) / 2}]] - $side / 2.0}]]
        append group "<rect x=\"$x\" y=\"$y\" width=\"$side\" height=\"$side\"/>"
    }
    if {$group eq ""} continue
    puts $stream "<g fill=\"[dict get $colours $class]\" stroke=\"black\" stroke-width=\"0.4\">$group</g>"
}

# Clock ports, with labels moved down clear of each other
set placed {}
foreach port $clock_ports {
    set box [[lindex [[$design findBTerm $port] getBPins] 0] getBBox]
    set x [x_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [y_of [expr {([$box yMin] + [$box yMax]) / 2}]]
    set anchor [expr {$x > $width / 2 ? "end" : "start"}]
    set label_x [expr {$anchor eq "end" ? $x - 6 : $x + 6}]
    set label_y [expr {min(max($y + 4, 12), $height - 4)}]
    foreach other $placed {
        lassign $other other_x other_y
        if {abs($other_x - $label_x) < 80 && abs($other_y - $label_y) < 14} {
            set label_y [expr {$other_y + 14}]
        }
    }
    lappend placed [list $label_x $label_y]
    puts $stream "<circle cx=\"$x\" cy=\"$y\" r=\"4\" fill=\"black\"/>"
    puts $stream "<text x=\"[format %.1f $label_x]\" y=\"[format %.1f $label_y]\" text-anchor=\"$anchor\" font-weight=\"bold\"\
        stroke=\"white\" stroke-width=\"3\" paint-order=\"stroke\">$port</text>"
}

# Legend, below the die
set column [expr {$width / 2}]
set index 0
foreach class $shown {
    set x [expr {10 + ($index % 2) * $column}]
    set y [expr {$height + 20 + ($index / 2) * 24}]
    set side [dict get $squares $class]
    set total 0
    dict for {key value} $length {
        if {[lindex $key 0] eq $class} {
            incr total $value
        }
    }
    puts $stream "<line x1=\"$x\" y1=\"$y\" x2=\"[expr {$x + 30}]\" y2=\"$y\" stroke=\"[dict get $colours $class]\"\
        stroke-width=\"[dict get $strokes $class]\"/>"
    puts $stream "<rect x=\"[expr {$x + 36}]\" y=\"[expr {$y - $side / 2.0}]\" width=\"$side\" height=\"$side\"\
        fill=\"[dict get $colours $class]\" stroke=\"black\" stroke-width=\"0.4\"/>"
    puts $stream "<text x=\"[expr {$x + 48}]\" y=\"[expr {$y + 4}]\">[dict get $labels $class]: [dict get $net_count $class] nets,\
        [format %.1f [expr {$total / $units / 1000}]] mm, [dict get $cell_count $class] cells</text>"
    incr index
}
puts $stream "</svg>"
close $stream

# Summary
puts "clock picture of $level: $drawn runs, $output"
puts [format "%-6s %6s %6s  %s" class nets cells "wire by layer (um)"]
foreach class $classes {
    set layers {}
    foreach key [lsort [dict keys $length [list $class *]]] {
        lappend layers [format "%s %.0f" [lindex $key 1] [expr {[dict get $length $key] / $units}]]
    }
    puts [format "%-6s %6d %6d  %s" $class [dict get $net_count $class] [dict get $cell_count $class] [join $layers ", "]]
}
puts "clock wire over macros (um)"
foreach key [lsort [dict keys $over_macros]] {
    puts [format "%-6s %-40s %-5s %8.1f" {*}$key [expr {[dict get $over_macros $key] / $units}]]
}
