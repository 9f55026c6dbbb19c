# The plateau rule's change at the top, for its ECO stage and the dry run

# Each seed's comparison with the next crossing reaches the data pin of
# its above_previous register, and the sorter's selection, through a chain
# of repeaters from the comparator beside the tower sums. The change takes
# it over at the first repeater, which drives more strongly than the
# comparator's own gate, and adds the equality of the two sums there, so
# that the new logic stands beside its 24 inputs and the chain carries the
# result as before. The first repeater is mostly an inverter, so a seed
# takes the inverted form where the net there carries "not less than the
# next". Netlists names the synthesized form of each polarity
# ({plain PATH inverted PATH}); returns the groups that eco_spare_insert
# takes.
proc plateau_groups {netlists} {
    set registers [eco_block_registers]
    set copies [dict create plain {} inverted {}]
    foreach above [plateau_registers] {
        regexp {g_column\[(\d)\]\.g_seed\[(\d)\]} [eco_register_name [$above getName]] -> column seed
        set path u_peak_check.g_column\[$column\].g_seed\[$seed\]
        lassign [eco_repeater_root [[$above findITerm D] getNet]] comparison inverted
        set form [expr {$inverted ? "inverted" : "plain"}]
        set index [expr {2 * $column + $seed}]
        puts "plateau: seed $index takes over [$comparison getName], $form"
        set port [expr {$inverted ? "not_below_next" : "next_greater"}]
        set result [expr {$inverted ? "greater_than_next" : "next_not_less"}]
        set inputs [dict create $port $comparison]
        for {set bit 0} {$bit < 12} {incr bit} {
            foreach sum {current newest} {
                dict set inputs "$sum\[$bit\]" [[[dict get $registers "$path.$sum\[$bit\]"] findITerm Q] getNet]
            }
        }
        dict set copies $form seed_$index [dict create inputs $inputs outputs [dict create $result $comparison]]
    }
    set groups {}
    dict for {form list} $copies {
        if {[dict size $list]} {
            lappend groups [eco_read_netlist [dict get $netlists $form]] $list
        }
    }
    return $groups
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
