# Global route and timing on its wires

source flow/lib/setup.tcl
source flow/lib/report.tcl
set clock_tree_built 1
load_design clock
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Half of met1 serves the cells' own pins
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2-$top_routing_layer 0.3
global_route -congestion_report_file $build/groute/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
save_design groute
report_stage groute
