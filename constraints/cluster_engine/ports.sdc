# Drivers and loads at the engine's ports, the same in every mode

# The top drives every engine input from a repeater or register next to the
# pin, and loads every output with one such repeater and a short stub.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
