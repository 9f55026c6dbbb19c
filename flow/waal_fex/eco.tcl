# Top ECO on the signed-off database, in the metal layers only: of two
# equal crossings the later one peaks, built from spare cells

source flow/lib/setup.tcl
source flow/lib/eco.tcl
source flow/lib/spares.tcl
source flow/waal_fex/plateau.tcl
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

# Setup slack of the tower sum registers that the change reads, before it,
# on the signed-off routes
extract_parasitics -ext_model_file $rules.max.calibre
write_spef $out/before_ss.spef
read_spef -corner ss $out/before_ss.spef
hold_scan_off
set source_slack [dict create]
foreach inst [$design getInsts] {
    if {[regexp {^u_peak_check\..*\.(current|newest)\\?\[} [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set source_slack [$inst getName]/Q [get_property [get_pins [$inst getName]/Q] slack_max]
    }
}
free_scan

# New logic of every seed beside its comparator (flow/waal_fex/plateau.tcl)
set netlists [dict create]
foreach path $::env(ECO_NETLISTS) {
    dict set netlists [expr {[string match *_inverted.v $path] ? "inverted" : "plain"}] $path
}
set groups [plateau_groups $netlists]
set peak_registers [plateau_registers]
global_route -start_incremental
set reach [expr {int($::env(ECO_REACH_UM) * [$design getDbUnitsPerMicron])}]
set insert [eco_spare_insert $groups eco_plateau $reach]
set patch [dict create spares [dict get $insert spares] registers $peak_registers nets [dict get $insert nets]]

# Loads moved: the second repeater of each seed's comparison
set report [open $out/loads_moved.txt w]
foreach iterm [dict get $insert loads] {
    puts $report "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
}
close $report
set moved_count [llength [dict get $insert loads]]
if {$moved_count < 8} {
    error "$moved_count loads moved, fewer than the seeds"
}
puts "eco: [dict size [dict get $patch spares]] spares used, $moved_count loads moved"
set changed_pins [lmap iterm [dict get $insert loads] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]

# Routes, repair with spares, checks and the written database
set eco_tag eco_plateau
source flow/lib/eco_close.tcl
