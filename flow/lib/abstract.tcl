# Abstract and timing view of the placed engine, for the top's early stages

source flow/lib/setup.tcl
load_design place
set corner $::env(FLOW_CORNER)
file mkdir $build/abstract

estimate_parasitics -placement
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$block.lef
}
write_timing_model -corner $corner $build/abstract/${block}_$corner.lib
