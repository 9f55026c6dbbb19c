# Picture of a level's spare cells as an SVG: the die, the macros, the
# placed logic as a density map, and every spare by cluster, used spares
# and the cells they now drive marked

set source $::env(PICTURE_DB)
set output $::env(PICTURE_OUT)
set title $::env(PICTURE_TITLE)
set width 1200.0
set bins 48

read_db $source
set design [ord::get_db_block]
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

# Logic area by bin
set bin_x [expr {[$die dx] / double($bins)}]
set rows [expr {max(1, int(ceil([$die dy] / $bin_x)))}]
set area [dict create]
set spares {}
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *tap* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        if {[$master getName] ne "sky130_fd_sc_hd__conb_1"} {
            lappend spares $inst
        }
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] - [$die xMin]) / $bin_x)}]
    set row [expr {int(([$box yMin] - [$die yMin]) / $bin_x)}]
    dict incr area "$column,$row" [expr {[$master getWidth] * [$master getHeight]}]
}
set full [expr {$bin_x * $bin_x}]

# A spare is used once any input has left its cluster's tie net
proc used {inst} {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        return 0
    }
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp "^spare_${cluster}_(low|high)\$" [$net getName]]} {
            return 1
        }
    }
    return 0
}

set svg [open $output w]
puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[format %.0f $width]\" height=\"[format %.0f [expr {$height + 40}]]\" font-family=\"sans-serif\" font-size=\"12\">"
puts $svg "<rect x=\"0\" y=\"0\" width=\"[format %.1f $width]\" height=\"[format %.1f $height]\" fill=\"white\" stroke=\"black\"/>"
dict for {key value} $area {
    lassign [split $key ,] column row
    set share [expr {min(1.0, $value / $full)}]
    set grey [expr {int(255 - 150 * $share)}]
    set x [expr {[$die xMin] + $column * $bin_x}]
    set y [expr {[$die yMin] + ($row + 1) * $bin_x}]
    puts $svg "<rect x=\"[x_of $x]\" y=\"[y_of $y]\" width=\"[format %.1f [expr {$bin_x * $scale}]]\" height=\"[format %.1f [expr {$bin_x * $scale}]]\" fill=\"rgb($grey,$grey,$grey)\"/>"
}
foreach inst [$design getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $svg "<rect x=\"[x_of [$box xMin]]\" y=\"[y_of [$box yMax]]\" width=\"[format %.1f [expr {[$box dx] * $scale}]]\" height=\"[format %.1f [expr {[$box dy] * $scale}]]\" fill=\"none\" stroke=\"#4060a0\" stroke-width=\"1.5\"/>"
}

# Spares: free ones hollow, used ones filled, with a line to each pin they
# now drive
set used_count 0
foreach inst $spares {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[used $inst]} {
        incr used_count
        set output_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set sink_box [[$sink getInst] getBBox]
                    set sink_x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
                    set sink_y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
                    puts $svg "<line x1=\"[x_of $x]\" y1=\"[y_of $y]\" x2=\"[x_of $sink_x]\" y2=\"[y_of $sink_y]\" stroke=\"#d02020\" stroke-width=\"0.6\"/>"
                }
            }
        }
        puts $svg "<circle cx=\"[x_of $x]\" cy=\"[y_of $y]\" r=\"2.5\" fill=\"#d02020\"/>"
    } else {
        puts $svg "<circle cx=\"[x_of $x]\" cy=\"[y_of $y]\" r=\"2\" fill=\"none\" stroke=\"#e08000\" stroke-width=\"1\"/>"
    }
}
set legend "$title: logic density in grey, macros in blue, free spares as orange rings ([expr {[llength $spares] - $used_count}]), used spares in red ($used_count) with lines to the pins they drive"
puts $svg "<text x=\"4\" y=\"[format %.0f [expr {$height + 24}]]\">$legend</text>"
puts $svg "</svg>"
close $svg
puts "picture: [llength $spares] spare cells, $used_count used, written to $output"
