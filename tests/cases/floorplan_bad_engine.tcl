# Bad engine floorplan for the floorplan check: a pin moved to the south
# edge, routing up to met5, one flop taken off its chain, and a spare flop
# clocked from the logic but left off every chain
set routing_layers met1-met5
place_pin -pin_name {scan_out[4]} -layer met2 -location {100.0 0.0} -pin_size {0.3 1.0} -force_to_die_boundary
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}
source flow/lib/spares.tcl
source tests/cases/spares_placed.tcl
set spare [[ord::get_db_block] findInst spare_1_sdfrtp_1_1]
set low [[$spare findITerm CLK] getNet]
$low setDoNotTouch 0
[$spare findITerm CLK] disconnect
$low setDoNotTouch 1
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$spare findITerm CLK] connect [[$inst findITerm CLK] getNet]
        break
    }
}
