# Abstract and timing view of the routed engine, one corner a session, each
# with the kit's wire rules that sign-off pairs with the corner

source flow/lib/setup.tcl
set corner $::env(FLOW_CORNER)
read_db $build/final/$block.odb
read_sdc $build/abstract/sdc/$block/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set wires [dict get {ss max tt nom ff min} $corner]
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$wires.calibre

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$block.raw.lef
}
write_timing_model -corner $corner $build/abstract/${block}_$corner.lib
