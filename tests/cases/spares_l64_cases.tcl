# Change cases of Waal-FEX L64 for its spare pool

# The cases are described as in the base's list (spares_top_cases.tcl),
# with L64's register names. A case marked unforeseen was written before
# the mix was sized and is left out of the sizing, so its dry run shows
# whether the pool takes a change that nobody planned for.

set spare_cases {}

# Ring data bits 5:0 where the top's node receives them. Each bit comes
# from its north pin through a tree of buffers and inverters, 900 um down
# the central gap, and the change reads it at the net of true polarity
# whose driver stands nearest to the LATENCY register.
proc ring_latency_inputs {} {
    set design [ord::get_db_block]
    set points {}
    foreach inst [$design getInsts] {
        if {[string match {u_core.u_top_ring.u_registers.latency\[*} [eco_register_name [$inst getName]]]} {
            lappend points [eco_centre $inst]
        }
    }
    if {![llength $points]} {
        error "no LATENCY register in the block"
    }
    lassign [eco_mean $points] x y
    set nets {}
    for {set bit 0} {$bit < 6} {incr bit} {
        set port [$design findBTerm "ring_in_data\[$bit\]"]
        if {$port eq "NULL"} {
            error "no port ring_in_data\[$bit\]"
        }
        set best ""
        set reached [list [list [$port getNet] 0]]
        while {[llength $reached]} {
            lassign [lindex $reached 0] net inverted
            set reached [lrange $reached 1 end]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && !$inverted} {
                lassign [eco_centre [$driver getInst]] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {__(clk)?(inv|buf)_[0-9]+$} [[$inst getMaster] getName] -> clock kind]} continue
                set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend reached [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                }
            }
        }
        if {$best eq ""} {
            error "no repeater of true polarity on ring_in_data\[$bit\]"
        }
        lappend nets $best
    }
    return $nets
}

# Readout margin of six slots: LATENCY clipped to 58. Written after L64's
# sign-off as an unforeseen change, in the ring node's register, which no
# other case touches.
lappend spare_cases readout_margin [dict create module spares_top_readout_margin source tests/cases/spares_top_readout_margin.v \
    copies [list [list centre [list {u_core.u_top_ring.u_registers.latency[*]}] reads {} \
    writes [list {u_core.u_top_ring.u_registers.latency[*]}]]] read_nets ring_latency_inputs unforeseen 1]
