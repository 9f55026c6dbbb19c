# Hold repair on the clock tree: up to the level's margin and no further

# The router's hold repair also pads endpoints that already meet the
# margin, by a rule of its own for coupling and variation, unless it is
# told to repair the missed ones only. At a level that sources this file,
# repair on propagated clocks keeps no more hold slack in hand than the
# level's own margin, and a level that defines port_delays_at_fast_corner
# has its port delays set first. Before the tree the clocks are ideal, and
# the padding there is left as it is.
if {[info commands repair_timing_with_padding] eq ""} {
    rename repair_timing repair_timing_with_padding
    proc repair_timing {args} {
        if {[info exists ::clock_tree_built] && $::clock_tree_built && "-hold" in $args} {
            if {[info procs ::port_delays_at_fast_corner] ne ""} {
                port_delays_at_fast_corner
            }
            if {"-hold_missed_only" ni $args} {
                lappend args -hold_missed_only
            }
        }
        repair_timing_with_padding {*}$args
    }
}
