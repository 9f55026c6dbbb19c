# Engine ECO on the signed-off database: the front numerator becomes
# S1 + S0 / 2, from the changed module's netlist

source flow/lib/setup.tcl
source flow/lib/eco.tcl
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

# Fill gives way to the new cells; from here on every changed net is noted
# for the incremental global route
remove_fillers
set start_cells [dict create]
foreach inst [$design getInsts] {
    dict set start_cells [$inst getName] 1
}
global_route -start_incremental

# New logic: the cones of the front_sum registers, which read the layer sum
# registers. Each layer sum reaches the new adders through a buffer of its
# own: the presampler sums stand about 350 um from front_sum, and that wire
# on the registers' outputs slowed their paths into the weighted sums by
# 0.5 ns. The old D nets stay on their other loads, so the sweep finds
# nothing to remove unless a repeater fed only a front_sum register.
set cells [eco_read_netlist $::env(ECO_NETLIST)]
set patch [eco_copy_cones $cells {front_sum} u_weighting. {layer_sum u_layer_sums.layer_sum} eco_front sky130_fd_sc_hd__buf_4]
set touched [lmap net [dict get $patch nets] {$net getName}]
set swept [eco_sweep [dict get $patch released]]
lappend touched {*}[lmap net [dict get $swept nets] {$net getName}]
global_connect
puts "eco: [llength [dict get $patch cells]] cells added, [llength [dict get $patch registers]] registers reconnected, [llength [dict get $swept removed]] cells removed"

# Placement of the new cells next to their loads. Every cell of the
# signed-off database is locked, so legalization moves none of them.
proc place_new_cells {} {
    global design start_cells
    set held {}
    foreach inst [$design getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
set buffers {}
foreach pair [dict get $patch buffers] {
    lassign $pair buffer register
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
}
set logic {}
foreach inst [dict get $patch cells] {
    if {$inst ni $buffers} {
        lappend logic $inst
    }
}
eco_seed_places $logic
place_new_cells

# Routes of the nets whose pins changed
proc destroy_wires {names} {
    global design
    foreach name $names {
        set net [$design findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires $touched
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer

# Changed paths on extracted wires, at the corners where sign-off times
# them
proc time_routes {} {
    global rules out
    foreach {corner model} {ss max ff min} {
        extract_parasitics -ext_model_file $rules.$model.calibre
        write_spef $out/timing_$corner.spef
        read_spef -corner $corner $out/timing_$corner.spef
    }
}
set changed_pins [concat {*}[lmap inst [dict get $patch registers] {get_pins "[$inst getName]/D"}]]
proc changed_setup {} {
    global changed_pins
    hold_scan_off
    set worst [tcl::mathfunc::min {*}[lmap pin $changed_pins {get_property $pin slack_max}]]
    free_scan
    return $worst
}

# Synthesis alone counts the new adders faster than the routed cells turn
# out, since the full adders' carry takes about 1 ns at ss. Where the
# changed paths miss, only the new cells are sized, and their nets routed
# again; every other cell is held by dont_touch.
set sizing_rounds 0
time_routes
while {[changed_setup] < 0.05} {
    if {[incr sizing_rounds] > 3} {
        error "the changed paths miss setup after three rounds of sizing"
    }
    global_route -start_incremental
    foreach inst [$design getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    hold_scan_off
    repair_timing -setup -sequence size -setup_margin 0.05
    free_scan
    foreach inst [$design getInsts] {
        $inst setDoNotTouch 0
    }
    place_new_cells
    destroy_wires $touched
    global_route -end_incremental
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer
    time_routes
}

# Fill cells only, as in the final stage
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Markers, opens and antennas. The router cures antennas of the new routes
# itself, so none may be left here.
drt::check_drc -output_file $out/eco_drc.rpt
set report [open $out/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers != [[$design findMarkerCategory DRC] getMarkerCount]} {
    error "the marker report of the routes does not match the database"
}
set faults [wiring_faults]
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco: $markers router markers, $faults wiring faults, $antennas antenna violations"

# Database, DEF and netlist ahead of extraction
write_db $out/$block.odb
write_def $out/$block.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out/$block.v

# Extraction at each corner with the kit's wire rules of that corner
foreach {corner model} {ss max tt nom ff min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $out/${block}_$corner.spef
}

# Timing in functional mode from the written parasitics
read_spef -corner ss $out/${block}_ss.spef
read_spef -corner ff $out/${block}_ff.spef
hold_scan_off
set figures [dict create \
    cells_added [llength [dict get $patch cells]] \
    registers_reconnected [llength [dict get $patch registers]] \
    cells_removed [llength [dict get $swept removed]] \
    nets_rerouted [llength $touched] \
    sizing_rounds $sizing_rounds \
    router_markers $markers wiring_faults $faults antenna_violations $antennas \
    setup_wns_ss [format %.3f [worst_slack -max -corner ss]] \
    setup_tns_ss [format %.3f [total_negative_slack -max -corner ss]] \
    hold_wns_ss [format %.3f [worst_slack -min -corner ss]] \
    hold_wns_ff [format %.3f [worst_slack -min -corner ff]]]
report_checks -path_delay max -corner ss -to $changed_pins -format full_clock_expanded -fields {capacitance slew fanout} > $out/changed_setup_ss.rpt
report_checks -path_delay min -corner ff -to $changed_pins -format full_clock_expanded > $out/changed_hold_ff.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $out/hold_ff.rpt
set summary [open $out/summary.txt w]
dict for {key value} $figures {
    puts $summary "$key $value"
}
close $summary
puts "eco: $figures"

if {$markers > 0 || $faults > 0 || $antennas > 0} {
    error "the ECO'd routes are not clean"
}
foreach key {setup_wns_ss hold_wns_ss hold_wns_ff} {
    if {[dict get $figures $key] < 0} {
        error "$key is [dict get $figures $key] ns in functional mode"
    }
}
