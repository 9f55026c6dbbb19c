# Drivers and loads at the top's ports, the same in every mode

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The objects run a long way to the board driver.
set_load 0.030 [get_ports obj_*]
