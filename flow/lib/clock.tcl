# Clock tree, then setup and hold repair on the propagated clocks

source flow/lib/setup.tcl
source flow/lib/report.tcl
load_design place
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
source flow/$block/clock.tcl

# With the tree built, the port budgets count from the registers' mean
# clock arrival, so the constraints are read again.
set clock_tree_built 1
read_sdc constraints/$block/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
hold_scan_off
repair_timing -setup
free_scan

time_reset_removal
repair_hold_on_tree $hold_margin $hold_padding $before_hold_repair
join_guides
detailed_placement
check_placement
global_connect

save_design clock
report_stage clock
