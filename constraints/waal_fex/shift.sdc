# Waal-FEX top level, scan shift mode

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

# SRAM macros
source [file join [file dirname [info script]] srams.sdc]

# Drivers and loads
source [file join [file dirname [info script]] ports.sdc]

# Port budgets: 10 ns in and out on every port, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_inputs [get_ports {link*_data* link_valid* l1a}]
set core_outputs [get_ports {obj_* ro_*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set_input_delay {*}$ring -max 10.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 10.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan chains: the fifth chain of every group of five is on ring_clk
for {set bit 0} {$bit < 25} {incr bit} {
    set clock [expr {$bit % 5 == 4 ? $ring : $core}]
    set_input_delay {*}$clock -max 10.0 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$clock -max 10.0 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$bit\]"]
}

# Resets. In shift, test_mode bypasses the top's reset synchronizers, so
# the resets are inputs that the tester drives against the shift clocks.
set_input_delay {*}$core -max 10.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 10.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# Crossings
source [file join [file dirname [info script]] .. common crossings.sdc]
