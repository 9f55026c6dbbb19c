# Electrical and timing repair, legal placement

source flow/lib/setup.tcl
source flow/lib/report.tcl
load_design global_place
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Slew, capacitance and fanout first, then the ports' buffers
estimate_parasitics -placement
repair_design {*}[expr {[info exists repair_design_margins] ? $repair_design_margins : {}}]
buffer_ports -inputs -outputs
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
join_guides
detailed_placement

# Setup, which binds at ss, then hold, which binds at ff; the clock tree
# adds its own hold repair later
estimate_parasitics -placement
hold_scan_off
repair_timing -setup -setup_margin $setup_margin
free_scan
repair_timing -hold
join_guides
detailed_placement
optimize_mirroring
check_placement
global_connect

save_design place
report_stage place
