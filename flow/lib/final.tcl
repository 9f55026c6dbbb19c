# Detailed route, timing repair on extracted wires, fillers

source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl
source tools/hooks/routed.tcl
set clock_tree_built 1
load_design groute
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
# Repair extracts with the kit's maximum wire rules, as sign-off times
# setup at the slow corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set design_margins [expr {[info exists repair_design_margins] ? $repair_design_margins : {}}]
if {[info exists routed_design_margins]} {
    set design_margins $routed_design_margins
}
file mkdir $build/final

detailed_route -output_drc $build/final/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer

# Repair rounds route the changed nets again and cure new antenna faults.
# Hold in shift mode was repaired before routing.
hold_scan_off
time_reset_removal
repair_extracted_timing $rules $design_margins $setup_margin $hold_margin $hold_padding $before_hold_repair

free_scan

# Antenna faults that routing and repair leave get diodes, and their nets
# are routed again; the stage fails on any that remain
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $build/final/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer
    incr rounds
}

# Faults that diodes can't cure: a net into a block's pin gets a buffer
# beside the pin, since the block's own gate area is all the wire has, and
# any other net is kept below met5, where a long run gathers the charge.
# Their nets are routed again.
check_antennas -report_file $build/final/antenna_left.rpt
set report [open $build/final/antenna_left.rpt]
set left [regexp -all -inline -line {^Net: (\S+)} [read $report]]
close $report

# A level may name block pins whose nets always take a buffer beside the
# pin (antenna_buffered_pins), where sign-off's antenna check finds faults
# on them that the router's check passes
if {[info exists antenna_buffered_pins]} {
    foreach pin [get_pins $antenna_buffered_pins] {
        set name [get_full_name [get_nets -of_objects $pin]]
        if {[lsearch -exact $left $name] < 0} {
            lappend left "Net: $name" $name
        }
    }
}
if {[llength $left]} {
    set design [ord::get_db_block]
    global_route -start_incremental
    foreach {line name} $left {
        set net [$design findNet $name]
        set block_pins {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
                lappend block_pins $iterm
            }
        }
        foreach iterm $block_pins {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$design getDbUnitsPerMicron]}]
            set y [expr {[$box yMax] / double([$design getDbUnitsPerMicron]) + 12}]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -location [list $x $y] -buffer_name antbuf -net_name antnet \
                -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {![llength $block_pins]} {
            set_net_routing -layers met1-met4 [get_nets $name]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/final/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer
    while {[check_antennas] > 0 && $rounds < 6} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        detailed_route -output_drc $build/final/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer
        incr rounds
    }
}

# At a level that sets clock_pin_slew_max, the leaf buffers whose
# registers see a clock slew above it at ss on the extracted routes move to
# the centre of their registers and become clkbuf_16, and their nets are
# routed again. The tree builder can leave a leaf at one end of a long
# column of registers, past sign-off's limit on register clock slew at tt.
if {[info exists clock_pin_slew_max]} {
    extract_parasitics -ext_model_file $rules -for_timing
    set design [ord::get_db_block]
    set slow_leaves {}
    foreach inst [$design getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        if {[get_property [get_pins "[$inst getName]/CLK"] slew_max] > $clock_pin_slew_max} {
            set driver [[[$pin getNet] getFirstOutput] getInst]
            if {$driver ni $slow_leaves && [[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
                lappend slow_leaves $driver
            }
        }
    }
    if {[llength $slow_leaves]} {
        global_route -start_incremental
        foreach driver $slow_leaves {
            set x 0
            set y 0
            set sinks 0
            foreach iterm [[[$driver findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set box [[$iterm getInst] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr sinks
            }
            $driver setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
            puts "final: [$driver getName] moves to its $sinks registers' centre and becomes clkbuf_16"
            $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
            foreach iterm [$driver getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        join_guides
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $build/final/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer
    }
}

# Spare clusters in the free sites at the centres of the level's regions,
# off every chain, and their tie nets routed. They come after
# routing and repair, so that the logic, its trees and its routes stay as
# they were closed: spares placed after global placement moved every later
# stage's result, and the trees, hold buffers and power with it.
global_route -start_incremental
place_spares [spare_centres]
global_connect
global_route -end_incremental
detailed_route -output_drc $build/final/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer

# Fill cells only: decap cells placed after routing can break spacing to
# the wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Markers, opens and antennas as the router sees them
detailed_route -check_only -output_drc $build/final/final_drc.rpt
set report [open $build/final/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set faults [wiring_faults]
set antennas [check_antennas -report_file $build/final/antenna.rpt]
puts "final: $markers router markers, $faults wiring faults, $antennas antenna violations"

# A level with router markers, wiring faults or antenna violations is not
# handed on: its database is kept for inspection under another name
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    write_db $build/final/$block.failed.odb
    error "final: $markers router markers, $faults wiring faults, $antennas antenna violations"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches. The netlist leaves out the fill and tap cells.
save_design final
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build/final/$block.v

# Timing from the written parasitics, as other tools will read them
extract_parasitics -ext_model_file $rules
write_spef $build/final/$block.spef
read_spef $build/final/$block.spef
report_stage final
