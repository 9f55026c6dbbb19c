# Cluster engine, scan shift mode

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode holds scan shift on in every cycle.
set_case_analysis 1 [get_ports scan_en]

# Shift mode takes the resets straight from the pins, bypassing their
# synchronizers as test_mode does during scan.
set_case_analysis 1 [get_ports test_mode]

# Variation
source [file join [file dirname [info script]] .. common derates.sdc]

# Drivers and loads
source [file join [file dirname [info script]] ports.sdc]

# Port budgets: the top's 10 ns on every port and 0.5 ns of its wire to the
# engine, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_inputs [get_ports {col_* cfg_apply scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {cand_* cfg_staged scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 10.5 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.5 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# engine_id is a strap tied beside the engine, as in func
set_input_delay {*}$core -max 1.0 [get_ports engine_id*]
set_input_delay {*}$core -min 0.0 [get_ports engine_id*]

set ring_inputs [get_ports {ring_in_* scan_in[4]}]
set_input_delay {*}$ring -max 10.5 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.5 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[4]}]

# u_engine3's ring output leaves the block unregistered, about 1.1 mm up
# the SRAM gap above the engine to the north edge, so the ring outputs get
# 2.0 ns for that wire beside the block's 10 ns.
set_output_delay {*}$ring -max 12.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Resets. In shift, test_mode bypasses the top's reset synchronizers, so
# the resets are inputs that the tester drives against the shift clocks.
# From the north edge each reset fans out to every register of the block,
# over up to 2.5 mm, and carries the hold delay that the top's own
# registers need there: the top takes 10 ns of the 50 ns period beside its
# pins' 10 ns, and the engine keeps 29.6 ns.
set_input_delay {*}$core -max 20.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 20.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# Crossings
source [file join [file dirname [info script]] .. common crossings.sdc]
