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

# The change is built from spare cells, a cluster a seed, which stand up to
# 250 um from the layer sums' registers, and those registers' clock comes
# from another gated tree: a layer sum reaches the spares about 3.5 ns after
# the front_sum registers' edge, and later behind a spare buffer. With
# 4.0 ns synthesis builds each adder as a chain of nine full adders and
# seven gates, which fits one cluster and meets setup on the routed spares.
# A full adder's carry takes about 0.8 ns there. Larger values gave parts
# that no cluster holds, with more inverters, and no shorter chain.
set_input_delay -clock clk 4.0 [get_ports layer_sum*]
