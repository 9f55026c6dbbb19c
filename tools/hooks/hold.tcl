# Hold repair on the clock tree, with or without the router's padding

# The router's hold repair also pads endpoints that already meet the
# margin, by a rule of its own for coupling and variation, unless it is
# told to repair the missed ones only. A level that sets hold_padding to 0
# keeps no more hold slack in hand than its own margin. Before the tree
# the clocks are ideal, and the stages there call the plain repair.
proc hold_options {padding} {
    if {$padding ni {0 1}} {
        error "hold_padding is $padding, not 0 or 1"
    }
    if {$padding} {
        return {}
    }
    return {-hold_missed_only}
}

# Hold repair after the tree, with the level's commands run first
proc repair_hold_on_tree {margin padding before} {
    uplevel #0 $before
    repair_timing -hold -hold_margin $margin {*}[hold_options $padding]
}
