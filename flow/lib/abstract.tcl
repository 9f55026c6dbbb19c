# Abstract and timing view of a routed level, one corner a session, each
# with the kit's wire rules that sign-off pairs with the corner. FLOW_ROUTED
# and FLOW_VIEWS name other folders, as the ECO's views need.

source flow/lib/setup.tcl
set corner $::env(FLOW_CORNER)
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "$build/final"}]
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "$build/abstract"}]
read_db $routed/$block.odb
read_sdc $views/sdc/$block/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set wires [dict get {ss max tt nom ff min} $corner]
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$wires.calibre

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.raw.lef
}
write_timing_model -corner $corner $views/${block}_$corner.lib
