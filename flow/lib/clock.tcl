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

# Shift mode times the resets as tester inputs of the clocks, where
# functional mode bounds them as asynchronous and drops their hold. Hold
# repair takes their removal checks (at the reset synchronizers) as well.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports ring_rst_n]
repair_timing -hold -hold_margin $hold_margin
join_guides
detailed_placement
check_placement
global_connect

save_design clock
report_stage clock
