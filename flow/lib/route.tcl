# Global route, timing repair on its wires and antenna repair

source flow/lib/setup.tcl
source flow/lib/report.tcl
set clock_tree_built 1
load_design clock
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Track reserve for the detailed router, by layer. Congestion is not
# allowed: the stage fails if any gcell edge needs more tracks than it has.
foreach {layer share} $global_route_reserve {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/groute/congestion.rpt {*}$global_route_args

# Setup and hold on the routed estimates, with the changed nets routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}[expr {[info exists repair_design_margins] ? $repair_design_margins : {}}]
hold_scan_off
repair_timing -setup
free_scan
time_reset_removal
repair_hold_on_tree $hold_margin $hold_padding $before_hold_repair
join_guides
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute/congestion_repaired.rpt

# Long nets into gates, and into the macros' inputs, whose run-time LEF
# copies carry a gate area, get diodes or repeaters while there is room
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
join_guides
detailed_placement
check_placement
global_connect

estimate_parasitics -global_routing
save_design groute
report_stage groute
