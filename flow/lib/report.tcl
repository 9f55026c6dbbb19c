# Stage reports: size, timing at both corners, constraints and a picture

# Cells without taps, fill and macros; utilization of cells and macros
proc design_figures {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0
    set macros 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        set area [expr {$area + $size}]
        if {[$master isBlock]} {
            incr macros
        } elseif {![string match *tap* [$master getName]] && ![$master isFiller]} {
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    return [dict create cells $cells macros $macros utilization [format %.1f [expr {100.0 * $area / $core_area}]]]
}

proc report_stage {stage} {
    global block build
    set out $build/$stage
    set figures [design_figures]

    # Slack with scan free, as repaired, and in functional mode, with scan
    # held off as sign-off's func mode holds it
    dict set figures scan_free_wns_ss [format %.3f [worst_slack -max -corner ss]]
    dict set figures scan_free_hold_ff [format %.3f [worst_slack -min -corner ff]]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    dict set figures setup_wns_ss [format %.3f [worst_slack -max -corner ss]]
    dict set figures setup_tns_ss [format %.3f [total_negative_slack -max -corner ss]]
    dict set figures hold_wns_ss [format %.3f [worst_slack -min -corner ss]]
    dict set figures hold_wns_ff [format %.3f [worst_slack -min -corner ff]]
    set summary [open $out/summary.txt w]
    dict for {key value} $figures {
        puts $summary "$key $value"
    }
    close $summary
    puts "$stage: $figures"

    check_setup -verbose > $out/check_setup.rpt
    report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out/setup_ss.rpt
    report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $out/hold_ff.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}
