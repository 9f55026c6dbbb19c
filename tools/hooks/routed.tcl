# Router commands of the final stage that OpenROAD lacks: repair on
# extracted wires, and the check of the routed wiring

# The routed repair calls repair_timing for hold itself, between its
# rounds and on each round's extraction. A level's commands for hold (the
# top's port delays at the fast corner) must run before each such call.
# Run once ahead of the repair, they change the figures that it plans its
# rounds by, and the top's final layout with them. So repair_timing is
# wrapped for this call alone, and the stage fails if the hold rounds no
# longer call it.
proc repair_extracted_timing {rules design_margins setup_margin hold_margin padding before} {
    set options [list -extract_args [list -ext_model_file $rules] -design_args $design_margins \
        -setup_margin $setup_margin -hold_margin $hold_margin -hold_args [hold_options $padding]]
    if {$before eq ""} {
        repair_routed_timing {*}$options
        return
    }

    if {[info procs ::rc::mend_hold] eq "" || ![string match "*repair_timing -hold*" [info body ::rc::mend_hold]]} {
        error "repair_extracted_timing: the routed repair's hold rounds no longer call repair_timing, so \"$before\" would not run before them"
    }
    set ::routed_hold_repairs 0
    rename ::repair_timing ::repair_timing_alone
    proc ::repair_timing {args} [format {
        if {"-hold" in $args} {
            uplevel #0 %s
            incr ::routed_hold_repairs
        }
        repair_timing_alone {*}$args
    } [list $before]]
    try {
        repair_routed_timing {*}$options
    } finally {
        rename ::repair_timing {}
        rename ::repair_timing_alone ::repair_timing
    }
    puts "repair_extracted_timing: $::routed_hold_repairs hold repairs, each after $before"
}

proc wiring_faults {} {
    return [check_wiring]
}
