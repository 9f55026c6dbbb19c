# Depth weighting alone, for the synthesis of the engine ECO's new logic

# Clock
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Variation
source [file join [file dirname [info script]] .. common derates.sdc]

# Every data input comes from a register of the engine, 1.0 ns after the
# edge at ss_100C_1v60
set inputs [list [get_ports load_first] [get_ports load_second] [get_ports layer_sum*] \
    [get_ports eta_difference*] [get_ports phi_difference*] [get_ports seed_pass*] [get_ports depth_weight*]]
set_input_delay -clock clk 1.0 $inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $inputs

# The layer sums' registers stand up to 350 um from the front_sum registers
# in the routed engine, behind a buffer of the ECO, and their clock comes
# from another gated tree: a layer sum reaches the new adders about 2.5 ns
# after the front_sum registers' edge. Synthesis alone counts a full
# adder's carry at about half the 1.0 ns that the routed cell takes at ss.
# With 2.5 ns it built a ripple of full adders, which once routed met setup
# by 0.11 ns only after two rounds of sizing. With 4.0 ns it builds a
# shorter carry chain, which meets by 0.84 ns once routed.
set_input_delay -clock clk 4.0 [get_ports layer_sum*]
