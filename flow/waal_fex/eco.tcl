# Timing ECO round on the global-routed database: the routes are kept as
# guides, only the repaired nets are routed again, and cells that were not
# changed stay where they are.

source flow/lib/setup.tcl
source flow/lib/report.tcl
set clock_tree_built 1
load_design groute
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -allow_congestion
check_placement
global_connect

estimate_parasitics -global_routing
save_design eco
report_stage eco
