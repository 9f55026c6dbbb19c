# Cluster engine, functional mode
#
# The port budgets come from the top's floorplan as built: a die of
# 3,684.0 x 1,636.98 um, the engines in a row along the south edge
# (577.5 um square, 30 um channels, u_engine0 from x = 642.2 um to
# u_engine3 ending at x = 3,042.2 um), every engine pin on its north edge,
# the spine above them, the column bus launched at the west end (x = 642 um
# at the latest) and the candidate registers in the east band (from
# x = 3,042 um). A repeated met3 wire is
# counted at 0.4 ns/mm at ss_100C_1v60, and a register's clock to output at
# 0.5 ns. Each input delay is the top's share of the period before the
# pin, each output delay its share after the pin.

# Clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# Functional mode also keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports test_mode]

# Variation
source [file join [file dirname [info script]] .. common derates.sdc]

# Drivers and loads
source [file join [file dirname [info script]] ports.sdc]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Column bus. The launch register to u_engine3's farthest pin is about
# 2.4 mm east and 0.1 mm south: 0.5 ns clock to output, 1.0 ns of wire,
# 0.4 ns for the taps to four engines and eight SRAM write registers, 5%
# derate, about 2.0 ns. The top gets 6.0 ns, which also covers the skew
# between its tree and the engine's insertion delay until flat timing
# measures it; the engine keeps 6.1 ns for its pin buffers, the column
# compare and the capture enables.
set column_bus [get_ports col_*]
set_input_delay {*}$core -max 6.0 $column_bus
set_input_delay {*}$core -min 0.0 $column_bus

# engine_id is a strap that the top ties beside the engine and never
# changes; 1.0 ns covers a tie cell and its wire. It also feeds the ring
# node's address match, so its paths into ring_clk fall under the
# crossing bound below.
set_input_delay {*}$core -max 1.0 [get_ports engine_id*]
set_input_delay {*}$core -min 0.0 [get_ports engine_id*]

# Candidates. u_engine0's pins to the candidate registers at the east end
# are about 2.4 mm, 1.0 ns of wire, and the top then selects them into its
# candidate registers. The top gets 8.0 ns after the pin; the engine's
# output registers have 4.1 ns to reach their pins.
set_output_delay {*}$core -max 8.0 [get_ports cand_*]
set_output_delay {*}$core -min 0.0 [get_ports cand_*]

# Configuration apply. cfg_apply comes from one register of the top, at
# most about 3 mm away: 0.5 ns clock to output and 1.2 ns of wire, 5.0 ns
# with the same margin as the bus, leaving the engine 7.1 ns to fan the
# pulse out to every stage. cfg_staged goes back to the same apply control
# and is budgeted like the candidates.
set_input_delay {*}$core -max 5.0 [get_ports cfg_apply]
set_input_delay {*}$core -min 0.0 [get_ports cfg_apply]
set_output_delay {*}$core -max 8.0 [get_ports cfg_staged]
set_output_delay {*}$core -min 0.0 [get_ports cfg_staged]

# Register ring. A hop runs from one node's output register to the next
# node's input register, across one 30 um channel between engines or about
# 3 mm to or from the top's node and ports, within one 100 ns ring_clk
# period. The sending engine must reach its pin by 40 ns (output delay 60)
# and the receiving one may take the data from 50 ns (input delay 50):
# 60 + 50 = 110 ns, so the 10 ns beyond the period pays for the 2 ns wire
# and the skew between the engines' ring_clk trees.
set_input_delay {*}$ring -max 50.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 60.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan chains: chains 0 to 3 are on clk, chain 4 on ring_clk. The top's
# scan ports have 10 ns outside, and its wire from the north edge down to
# an engine's north edge is at most 1.1 mm, 0.5 ns, so the engine's scan
# ports get 10.5 ns in and out.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 10.5 $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max 10.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 10.5 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 10.5 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[4]}]

# Crossings and resets
source [file join [file dirname [info script]] .. common crossings.sdc]
source [file join [file dirname [info script]] .. common resets.sdc]
