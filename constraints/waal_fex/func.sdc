# Waal-FEX top level, functional mode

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

# SRAM macros
source [file join [file dirname [info script]] srams.sdc]

# Drivers and loads
source [file join [file dirname [info script]] ports.sdc]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Links, from deserializers next to the west edge
set_input_delay {*}$core -max 4.4 [get_ports {link*_data* link_valid*}]
set_input_delay {*}$core -min 0.0 [get_ports {link*_data* link_valid*}]

# Level-1 accept
set_input_delay {*}$core -max 5.6 [get_ports l1a]
set_input_delay {*}$core -min 0.0 [get_ports l1a]

# Trigger objects
set_output_delay {*}$core -max 6.8 [get_ports obj_*]
set_output_delay {*}$core -min 0.0 [get_ports obj_*]

# Readout
set_output_delay {*}$core -max 5.6 [get_ports ro_*]
set_output_delay {*}$core -min 0.0 [get_ports ro_*]

# Register ring
set_input_delay {*}$ring -max 40.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 40.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan chains: the fifth chain of every group of five is on ring_clk
for {set bit 0} {$bit < 25} {incr bit} {
    set clock [expr {$bit % 5 == 4 ? $ring : $core}]
    set_input_delay {*}$clock -max 10.0 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$clock -max 10.0 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$bit\]"]
}

# Crossings and resets
source [file join [file dirname [info script]] .. common crossings.sdc]
source [file join [file dirname [info script]] .. common resets.sdc]
