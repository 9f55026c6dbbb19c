# Router commands of the final stage that OpenROAD lacks: repair on
# extracted wires, and the check of the routed wiring

proc repair_extracted_timing {rules design_margins setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -design_args $design_margins \
        -setup_margin $setup_margin -hold_margin $hold_margin
}

proc wiring_faults {} {
    return [check_wiring]
}
