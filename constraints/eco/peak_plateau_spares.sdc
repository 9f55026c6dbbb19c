# Plateau logic of one seed alone, for the synthesis of the top ECO's new logic

# Virtual clock of the peak check's registers
create_clock -name clk -period 12.5
set_clock_uncertainty -setup 0.375 [all_clocks]

# Variation
source [file join [file dirname [info script]] .. common derates.sdc]

# The sums come straight from their registers. The old comparison arrives
# after the frozen comparator, and the new net feeds the peak register and
# the sorter's selection, both in the same cycle.
set_input_delay -clock clk 1.0 [get_ports {current* newest*}]
set_input_delay -clock clk 4.0 [get_ports {next_greater not_below_next}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_output_delay -clock clk 4.0 [all_outputs]
