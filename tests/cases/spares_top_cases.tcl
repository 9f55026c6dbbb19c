# Change cases of the top for its spare pool

# Each case is one module, synthesized with the top's spare masters and
# placed once for each copy: a copy's part stands at the registers that it
# feeds (centre), or where the ECO's own procedure (insert) puts it. Its
# paths start at the registers that it reads and end at those that it
# writes, and read_nets names a procedure for the other block nets that it
# reads. Register names are those of the placed top without the flop's
# suffix. A case that the pool can't take is a listed miss (miss) of the
# kinds of fault that it names (miss_faults), with its figures from the
# dry run on run 16's top.

proc seed_registers {pattern} {
    set names {}
    for {set column 0} {$column < 4} {incr column} {
        for {set seed 0} {$seed < 2} {incr seed} {
            lappend names [string map [list @c $column @s $seed @n [expr {2 * $column + $seed}]] $pattern]
        }
    }
    return $names
}

set spare_cases {}

# Plateau rule of the peak check: the ECO of record. The dry run takes its
# parts from the ECO's own groups, in either form by the polarity where
# each seed's comparison is taken over; the copies here give the registers
# of its paths.
set copies {}
foreach above [seed_registers {u_peak_check.g_column[@c].g_seed[@s].above_previous}] \
    selected [seed_registers {u_candidate_sorter.selected[@n]}] \
    current [seed_registers {u_peak_check.g_column[@c].g_seed[@s].current[*]}] \
    newest [seed_registers {u_peak_check.g_column[@c].g_seed[@s].newest[*]}] {
    lappend copies [list centre [list $above $selected] reads [list $current $newest] writes [list $above $selected]]
}
proc plateau_comparisons {} {
    source flow/waal_fex/plateau.tcl
    lmap above [plateau_registers] {lindex [eco_repeater_root [[$above findITerm D] getNet]] 0}
}
lappend spare_cases plateau [dict create module peak_plateau_spares copies $copies read_nets plateau_comparisons \
    insert_source flow/waal_fex/plateau.tcl insert plateau_groups \
    forms {plain peak_plateau_spares inverted peak_plateau_spares_inverted} miss_faults wire \
    miss "6 tower-sum inputs of parts 1 and 5 run 235 to 267 um against their registers' 220 to 250 um; the ECO stage's repair and sign-off's electrical check decide"]

# Peak rule of design review DR-32, the comparison built anew
set copies {}
foreach above [seed_registers {u_peak_check.g_column[@c].g_seed[@s].above_previous}] \
    current [seed_registers {u_peak_check.g_column[@c].g_seed[@s].current[*]}] \
    newest [seed_registers {u_peak_check.g_column[@c].g_seed[@s].newest[*]}] {
    lappend copies [list centre [list $above] reads [list $current $newest] writes [list $above]]
}
lappend spare_cases peak_rule [dict create module spares_top_peak_rule source tests/cases/spares_top_peak_rule.v copies $copies \
    miss_faults {assignment wire split} miss "centred on above_previous, 2.4 mm east of the tower sums that it reads, its eight parts of 38 cells find no cluster within the 650 um reach that still holds their a22oi_2; the rule must be built beside the comparators, as the plateau rule is"]

# Sorter tie order within each engine: pairs (0, 1), (2, 3), (4, 5), (6, 7)
set copies {}
foreach {pair lower higher} {0 0 1 13 2 3 22 4 5 27 6 7} {
    set reads [list "u_candidate_sorter.selected\[$lower\]" "u_candidate_sorter.selected\[$higher\]"]
    for {set bit [expr {16 * $lower}]} {$bit < 16 * ($higher + 1)} {incr bit} {
        lappend reads "u_candidate_sorter.header_energy\[$bit\]"
    }
    lappend copies [list centre [list "u_candidate_sorter.wins_pair\[$pair\]"] reads $reads \
        writes [list "u_candidate_sorter.wins_pair\[$pair\]"]]
}
lappend spare_cases tie_order [dict create module spares_top_tie_order source tests/cases/spares_top_tie_order.v copies $copies \
    miss_faults wire miss "53 header_energy inputs of parts 2 to 4 run 144 to 527 um against their registers' 100 to 290 um"]

# Status counter 4 counting by one
lappend spare_cases status_counter [dict create module spares_top_status_counter source tests/cases/spares_top_status_counter.v \
    copies [list [list centre [list {u_status_counters.g_counter[4].count[*]}] \
    reads [list {u_status_counters.g_counter[4].count[*]}] writes [list {u_status_counters.g_counter[4].count[*]}]]] \
    miss_faults buffers miss "15 outputs need more than a cluster's 8 buf_4"]

# Readout field: the incomplete flag in bit 63 of the first word
lappend spare_cases readout_field [dict create module spares_top_readout_field source tests/cases/spares_top_readout_field.v \
    copies [list [list centre [list {u_readout_path.ro_data[63]}] \
    reads [list {u_readout_path.word_count[*]} {u_readout_path.chain2[63]} {u_readout_path.g_capture[3].pair_data[63]} \
    u_readout_path.insert_last {u_readout_path.chain_valid[2]}] writes [list {u_readout_path.ro_data[63]}]]] \
    miss_faults wire miss "9 inputs run 356 to 1,164 um against their registers' 190 to 300 um"]
