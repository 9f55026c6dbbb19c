# Waal-FEX floorplan: SRAM row in the north, engine row in the south, the
# spine between them; pins, grid and scan

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
load_design synth

# Scan flops in place of plain ones before placement sees their size. This
# comes ahead of the placement groups, which a swap would empty.
swap_scan_flops

set block_db [ord::get_db_block]
set srams [instances_of $sram_master]
set engines [instances_of cluster_engine]
set units [$block_db getDbUnitsPerMicron]

# Sizes. The 1 KB SRAM turned R90 is 397.5 um wide and 479.78 um tall, the
# 2 KB one 416.54 um and 683.1 um; the engine's size comes from its abstract.
set sram_width [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $units}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $units}]
set engine_width [expr {double([[[lindex $engines 0] getMaster] getWidth]) / $units}]
set engine_height [expr {double([[[lindex $engines 0] getMaster] getHeight]) / $units}]
set gap 56.0
set channel 30.0
set margin 40.0
set north_margin 60.0

# Outline. The SRAM row with its seven gaps and two end margins of 56 um
# sets the width (8 x 397.5 + 9 x 56 = 3,684 um). Each gap's mouth carries
# about 150 nets (the two ports' inputs and the capture registers' outputs)
# across about 155 tracks of met2 and met4 at 50 um, which overflowed in
# global route; 56 um gives 12% more. The height is the south
# margin, the engine, a spine of about 480 um, the SRAM row and the north
# margin, about 1,640 um for a 580 um engine, 2.25 to 1. The engines' north
# edge and the SRAM row's south edge each sit 0.1 um above a line of the
# router's 6.9 um grid, since grid cells that these edges cut near their
# middle overflowed in global route. The north margin carries the wires
# from the north pins along the SRAMs to the central gap.
set gcell 6.9
set spine_low [expr {ceil(($margin + $engine_height) / $gcell) * $gcell + 0.1}]
set engine_y [expr {$spine_low - $engine_height}]
set sram_y [expr {floor(($spine_low + 480.0) / $gcell) * $gcell + 0.1}]
set spine [expr {$sram_y - $spine_low}]
set width [expr {8 * $sram_width + 9 * $gap}]
set height [expr {$sram_y + $sram_height + $north_margin}]
puts "floorplan: die $width x $height um, [format %.2f [expr {$width / $height}]] to 1, spine $spine um"
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 5 5 [expr {$width - 5}] [expr {$height - 5}]] -site unithd
source $platform/make_tracks.tcl

# SRAM row along the north edge, each turned R90 so that both ports face a gap
set index 0
foreach sram $srams {
    set x [expr {$gap + $index * ($sram_width + $gap)}]
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R90
    incr index
}

# Engine row along the south edge, u_engine0 in the west, 30 um channels;
# the row is centred, which leaves equal bands for the aligner in the west
# and the sorter and readout in the east.
set engine_row [expr {4 * $engine_width + 3 * $channel}]
set band [expr {($width - $engine_row) / 2}]
set index 0
foreach engine $engines {
    set x [expr {$band + $index * ($engine_width + $channel)}]
    place_macro -macro_name [$engine getName] -location [list $x $engine_y] -orientation R0
    incr index
}

# Taps every 14 um in the rows left between the macros
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# Soft blockages keep global placement out of the SRAM gaps, where only the
# read pins' buffers and capture registers belong, and out of the channels
# between engines, which stay plain for the straps.
for {set index 1} {$index < 8} {incr index} {
    set x [expr {$index * ($sram_width + $gap)}]
    soft_blockage $x $sram_y [expr {$x + $gap}] [expr {$height - 5}]
}
for {set index 1} {$index < 4} {incr index} {
    set x [expr {$band + $index * $engine_width + ($index - 1) * $channel}]
    soft_blockage $x 5 [expr {$x + $channel}] $spine_low
}

# The link registers in a strip along the west edge, next to their pins;
# the sorter, serializer and readout next to the object and readout pins
guide_instances west_strip [list ${core_path}u_link_input.*] 5 $margin 100 $sram_y
guide_instances east_band [list ${core_path}u_candidate_sorter.* ${core_path}u_object_serializer.* ${core_path}u_readout_controller.*] [expr {$width - $band}] 5 [expr {$width - 5}] $sram_y

# Power grid: met5 straps east to west over the engine row and the spine,
# and four more on the ring bands of the turned SRAMs, at the heights of
# the placed macros' met4 supply pins. The engines' met4 straps and the
# SRAMs' bands join met5 through via4.
source flow/lib/power.tcl
set core_low [expr {double([[$block_db getCoreArea] yMin]) / $units}]
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 60.0 -offset 30.0 -number_of_straps [expr {int(($sram_y - $core_low - 30.0) / 60.0)}]

# Over a tall SRAM row the straps go on at the same pitch, clear of the
# macros' supply bands at its foot and head, and meet the met4 straps in
# every gap. The SRAMs draw no met5.
if {$straps_over_srams} {
    set row_first [expr {ceil(($sram_y + 10.0 - $core_low - 30.0) / 60.0) * 60.0 + 30.0}]
    set row_last [expr {$sram_y + $sram_height - 10.0 - $core_low}]
    add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 60.0 -offset $row_first \
        -number_of_straps [expr {int(($row_last - $row_first) / 60.0) + 1}]
}

# Every SRAM of the row must show the same bands, since one strap serves
# the whole row. The bands come in pairs of both nets, 3.4 um apart, and
# each pair gets one two-net stripe. With a single-net stripe for each band,
# only the first band of each net got its strap.
set bands {}
foreach sram $srams {
    lappend bands {*}[supply_bands $sram met4]
}
set bands [lsort -real -index 1 [lsort -unique $bands]]
if {[llength $bands] != 4} {
    error "SRAM row shows [llength $bands] met4 supply bands, not 4: $bands"
}
foreach {lower upper} $bands {
    lassign $lower lower_net lower_low lower_high
    lassign $upper upper_net upper_low upper_high
    if {$lower_net eq $upper_net} {
        error "SRAM supply bands at $lower_low and $upper_low um are both on $lower_net"
    }
    set lower_centre [expr {($lower_low + $lower_high) / 2}]
    set upper_centre [expr {($upper_low + $upper_high) / 2}]
    add_pdn_stripe -grid core -layer met5 -width 1.6 -nets [list $lower_net $upper_net] \
        -spacing [expr {$upper_centre - $lower_centre - 1.6}] -offset [expr {$lower_centre - $core_low}] \
        -pitch 2000.0 -number_of_straps 1
}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
define_pdn_grid -name engines -voltage_domains CORE -macro -cells cluster_engine -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid engines -layers {met4 met5}
pdngen

# Pins: links on the west edge, objects and readout on the east edge, both
# beside the spine and the south band; l1a, ring, clocks, resets and scan
# on the north edge, around the central SRAM gap where the clock comes down.
place_edge_pins west [bus_order [signal_ports {link*}]] {met3} $margin [expr {$spine_low + $spine}]
place_edge_pins east [concat [bus_order [signal_ports {obj_*}]] [bus_order [signal_ports {ro_*}]]] {met3} $margin [expr {$spine_low + $spine}]
set centre [expr {$width / 2}]
set north_west [concat [bus_order [signal_ports {scan_in*}]] [signal_ports {scan_en test_mode l1a}]]
set north_centre [signal_ports {clk rst_n ring_clk ring_rst_n}]
set north_east [concat [bus_order [signal_ports {ring_in_*}]] [bus_order [signal_ports {scan_out*}]]]
place_edge_pins north $north_west {met2 met4} [expr {$centre - 420}] [expr {$centre - 25}]
place_edge_pins north $north_centre {met4} [expr {$centre - 20}] [expr {$centre + 20}]
place_edge_pins north $north_east {met2 met4} [expr {$centre + 25}] [expr {$centre + 420}]

# The ring leaves u_engine3 unregistered, so its output pins stand above
# the SRAM gap over that engine, the shortest way up from it
set ring_gap [expr {$gap + 6 * ($sram_width + $gap) - $gap}]
place_edge_pins north [bus_order [signal_ports {ring_out_*}]] {met2 met4} [expr {$ring_gap + 4}] [expr {$ring_gap + $gap - 4}]

save_design floorplan
