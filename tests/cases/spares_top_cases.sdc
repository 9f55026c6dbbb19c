# Change cases of the top alone, for their synthesis with the spare masters

# Virtual clock of the registers around them
create_clock -name clk -period 12.5
set_clock_uncertainty -setup 0.375 [all_clocks]

# Variation
source [file join [file dirname [info script]] .. .. constraints common derates.sdc]

# Every input comes from a register or from logic that ends early in the
# cycle, and every output feeds a register
set_input_delay -clock clk 1.0 [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_output_delay -clock clk 4.0 [all_outputs]
