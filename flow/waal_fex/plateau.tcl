# The plateau rule's change at the top, for its ECO stage and the dry run

# Each seed's comparison with the next crossing reaches the data pin of
# its above_previous register, and the sorter's selection, through a chain
# of repeaters from the comparator beside the tower sums. The change widens
# it there by the equality of the two sums, so that the new logic stands
# beside its 24 inputs and the chain carries the result as before. Returns
# the copies of eco/peak_plateau_spares.v for eco_insert_parts.
proc plateau_copies {} {
    set registers [eco_block_registers]
    set copies [dict create]
    foreach above [plateau_registers] {
        regexp {g_column\[(\d)\]\.g_seed\[(\d)\]} [eco_register_name [$above getName]] -> column seed
        set path u_peak_check.g_column\[$column\].g_seed\[$seed\]
        set comparison [eco_repeater_root [[$above findITerm D] getNet]]
        puts "plateau: seed [expr {2 * $column + $seed}] compares on [$comparison getName]"
        set inputs [dict create next_greater $comparison]
        for {set bit 0} {$bit < 12} {incr bit} {
            foreach sum {current newest} {
                dict set inputs "$sum\[$bit\]" [[[dict get $registers "$path.$sum\[$bit\]"] findITerm Q] getNet]
            }
        }
        dict set copies seed_[expr {2 * $column + $seed}] [dict create inputs $inputs \
            outputs [dict create next_not_less $comparison]]
    }
    return $copies
}

# The eight above_previous registers, column by column
proc plateau_registers {} {
    set registers [eco_block_registers]
    set found {}
    for {set column 0} {$column < 4} {incr column} {
        for {set seed 0} {$seed < 2} {incr seed} {
            lappend found [dict get $registers u_peak_check.g_column\[$column\].g_seed\[$seed\].above_previous]
        }
    }
    return $found
}
