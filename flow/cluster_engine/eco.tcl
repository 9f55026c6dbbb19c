# Engine ECO on the signed-off database, in the metal layers only: the
# front numerator becomes S1 + S0 / 2, built from spare cells

source flow/lib/setup.tcl
source flow/lib/eco.tcl
source flow/lib/spares.tcl
source tools/hooks/routed.tcl
set clock_tree_built 1
load_design final
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer share} $global_route_reserve {
    set_global_routing_layer_adjustment $layer $share
}
set out $::env(ECO_OUT)
file mkdir $out
set design [ord::get_db_block]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Every cell keeps its master, place and orientation, and fill stays
set base [dict create]
foreach inst [$design getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Setup slack of the registers that the change reads, before it, on the
# signed-off routes
set rules_before $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rules_before
write_spef $out/before_ss.spef
read_spef -corner ss $out/before_ss.spef
hold_scan_off
set source_slack [dict create]
foreach inst [$design getInsts] {
    if {[string match u_layer_sums.layer_sum* [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set source_slack [$inst getName]/Q [get_property [get_pins [$inst getName]/Q] slack_max]
    }
}
free_scan

# New logic: the cones of the front_sum registers, synthesized with the
# spares' masters only, each cell on a free spare. The old D nets keep
# their other loads.
global_route -start_incremental
set cells [eco_read_netlist $::env(ECO_NETLIST)]
set patch [eco_spare_patch $cells {front_sum} u_weighting. {layer_sum u_layer_sums.layer_sum} eco_front]
puts "eco: [dict size [dict get $patch spares]] spares used, [llength [dict get $patch registers]] registers reconnected"
set changed_pins [concat {*}[lmap inst [dict get $patch registers] {get_pins "[$inst getName]/D"}]]

# Routes, repair with spares, checks and the written database
set eco_tag eco_front
source flow/lib/eco_close.tcl
