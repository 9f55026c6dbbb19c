# Global placement, scan stitching and legalization

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
load_design floorplan

# Retiming flops of the hardened blocks' chains stay beside their scan
# ports while the rest is placed, and are legalized with it
set retimed {}
if {[info exists retimed_chains]} {
    set retimed [retime_block_chains $retimed_chains]
}

# Placement is timing driven against the slow corner.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Chains follow the placement, so stitching adds short wires only
stitch_scan_chains $scan_chains

# Legal rows, so that the stage's DEF can be checked for taps and supplies
foreach flop $retimed {
    $flop setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
join_guides
detailed_placement
global_connect

save_design global_place
report_stage global_place
