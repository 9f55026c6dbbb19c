# Setup and hold of a routed database in one mode, on the flow's own
# extraction at ss (maximum wire rules) and ff (minimum wire rules)

source flow/lib/setup.tcl
set database $::env(TIMING_DB)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
file mkdir $out

# The SDC's port budgets count from the mean clock arrival, which needs the
# propagated tree when the SDC is read
set clock_tree_built 1
read_db $database
read_sdc constraints/$block/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner model} {ss max ff min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $out/${mode}_$corner.spef
    read_spef -corner $corner $out/${mode}_$corner.spef
}

set figures [dict create \
    setup_wns_ss [format %.3f [worst_slack -max -corner ss]] \
    setup_tns_ss [format %.3f [total_negative_slack -max -corner ss]] \
    hold_wns_ss [format %.3f [worst_slack -min -corner ss]] \
    hold_tns_ss [format %.3f [total_negative_slack -min -corner ss]] \
    hold_wns_ff [format %.3f [worst_slack -min -corner ff]] \
    hold_tns_ff [format %.3f [total_negative_slack -min -corner ff]]]
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded > $out/${mode}_setup_ss.rpt
report_checks -path_delay min -corner ss -group_path_count 3 -format full_clock_expanded > $out/${mode}_hold_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded > $out/${mode}_hold_ff.rpt

set summary [open $out/$mode.txt w]
dict for {key value} $figures {
    puts $summary "$mode $key $value"
}
close $summary
puts "$mode: $figures"

foreach key {setup_wns_ss hold_wns_ss hold_wns_ff} {
    if {[dict get $figures $key] < 0} {
        puts "FAIL: $mode $key [dict get $figures $key] ns"
        exit 1
    }
}
