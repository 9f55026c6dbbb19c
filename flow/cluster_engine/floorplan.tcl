# Cluster engine floorplan: square outline, pins on the north edge, grid and scan

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
load_design synth

# Outline: square at the starting utilization of the synthesized cells.
# The 2 um margin leaves the north pins and the edge rails room.
set cell_area [standard_cell_area]
set side [expr {sqrt($cell_area / ($utilization / 100.0))}]
puts "floorplan: $cell_area um2 of cells at $utilization% need a core of $side um square"
initialize_floorplan -utilization $utilization -aspect_ratio 1.0 -core_space 2.0 -site unithd
source $platform/make_tracks.tcl

# Taps every 14 um, so that no cell is more than 15 um from one
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Power grid
source flow/lib/power.tcl
pdngen

# Pins, all on the north edge facing the spine, on met2 and met4 in bus
# order: the column bus in the west, where it arrives, then the clocks,
# resets and controls in the middle, then the candidates, ring and scan,
# which leave eastward.
set die_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set column_bus [bus_order [signal_ports {col_* engine_id*}]]
set controls [bus_order [signal_ports {clk ring_clk rst_n ring_rst_n cfg_* test_mode scan_en}]]
set outgoing [concat [bus_order [signal_ports {cand_*}]] [bus_order [signal_ports {ring_in_* ring_out_*}]] [bus_order [signal_ports {scan_in* scan_out*}]]]
set pins [concat $column_bus $controls $outgoing]
place_edge_pins north $pins {met2 met4} 5.0 [expr {$die_width - 5.0}]

# Scan flops in place of plain ones before placement sees their size
swap_scan_flops

save_design floorplan
