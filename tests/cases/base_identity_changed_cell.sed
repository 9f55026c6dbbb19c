# The first a21oi_1 of the netlist becomes an a21oi_2: same function, another cell
0,/sky130_fd_sc_hd__a21oi_1 /s//sky130_fd_sc_hd__a21oi_2 /
