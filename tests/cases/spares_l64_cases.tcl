# Change cases of Waal-FEX L64 for its spare pool

# The cases are described as in the base's list (spares_top_cases.tcl),
# with L64's register names. A case marked unforeseen was written before
# the mix was sized and is left out of the sizing, so its dry run shows
# whether the pool takes a change that nobody planned for.

set spare_cases {}

proc seed_registers {pattern} {
    set names {}
    for {set column 0} {$column < 4} {incr column} {
        for {set seed 0} {$seed < 2} {incr seed} {
            lappend names [string map [list @c $column @s $seed @n [expr {2 * $column + $seed}]] $pattern]
        }
    }
    return $names
}

# The base's cases on L64: the same modules and registers under the core's
# instance u_core. The plateau rule is ordinary RTL in L64 and no case. A
# case that the pool can't take is a listed miss, with its figures from
# the dry run on run 18's layout.

# Peak rule of design review DR-32, the comparison built anew
set copies {}
foreach above [seed_registers {u_core.u_peak_check.g_column[@c].g_seed[@s].above_previous}] \
    current [seed_registers {u_core.u_peak_check.g_column[@c].g_seed[@s].current[*]}] \
    newest [seed_registers {u_core.u_peak_check.g_column[@c].g_seed[@s].newest[*]}] {
    lappend copies [list centre [list $above] reads [list $current $newest] writes [list $above]]
}
lappend spare_cases peak_rule [dict create module spares_top_peak_rule source tests/cases/spares_top_peak_rule.v copies $copies \
    miss_faults wire miss "centred on above_previous, its eight parts go whole into four clusters up to 334 um away, but its 192 tower-sum inputs run 2,072 to 2,682 um against their registers' 150 to 520 um; the rule must be built beside the comparators"]

# Sorter tie order within each engine: pairs (0, 1), (2, 3), (4, 5), (6, 7)
set copies {}
foreach {pair lower higher} {0 0 1 13 2 3 22 4 5 27 6 7} {
    set reads [list "u_core.u_candidate_sorter.selected\[$lower\]" "u_core.u_candidate_sorter.selected\[$higher\]"]
    for {set bit [expr {16 * $lower}]} {$bit < 16 * ($higher + 1)} {incr bit} {
        lappend reads "u_core.u_candidate_sorter.header_energy\[$bit\]"
    }
    lappend copies [list centre [list "u_core.u_candidate_sorter.wins_pair\[$pair\]"] reads $reads \
        writes [list "u_core.u_candidate_sorter.wins_pair\[$pair\]"]]
}
lappend spare_cases tie_order [dict create module spares_top_tie_order source tests/cases/spares_top_tie_order.v copies $copies \
    miss_faults wire miss "92 header_energy and selected inputs run 135 to 937 um against their registers' 100 to 380 um"]

# Status counter 4 counting by one
lappend spare_cases status_counter [dict create module spares_top_status_counter source tests/cases/spares_top_status_counter.v \
    copies [list [list centre [list {u_core.u_status_counters.g_counter[4].count[*]}] \
    reads [list {u_core.u_status_counters.g_counter[4].count[*]}] writes [list {u_core.u_status_counters.g_counter[4].count[*]}]]]]

# Readout field: the incomplete flag in bit 63 of the first word
lappend spare_cases readout_field [dict create module spares_top_readout_field source tests/cases/spares_top_readout_field.v \
    copies [list [list centre [list {u_core.u_readout_path.ro_data[63]}] \
    reads [list {u_core.u_readout_path.word_count[*]} {u_core.u_readout_path.chain2[63]} {u_core.u_readout_path.g_capture[3].pair_data[63]} \
    u_core.u_readout_path.insert_last {u_core.u_readout_path.chain_valid[2]}] writes [list {u_core.u_readout_path.ro_data[63]}]]] \
    miss_faults wire miss "4 inputs run 1,015 to 1,730 um against their registers' 160 to 290 um"]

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

# Readout margin of six slots: LATENCY clipped to 58, a change that could
# come after sign-off, in the ring node's register, which no other case
# touches
lappend spare_cases readout_margin [dict create module spares_top_readout_margin source tests/cases/spares_top_readout_margin.v \
    copies [list [list centre [list {u_core.u_top_ring.u_registers.latency[*]}] reads {} \
    writes [list {u_core.u_top_ring.u_registers.latency[*]}]]] read_nets ring_latency_inputs unforeseen 1]
