# Cluster engine: a hardened partition routed on met1 to met4

set utilization 54
set routing_layers met1-met4
set clock_routing_layers met3-met4
set grid_pin_layers {met1 met4}
set place_density 0.62
set global_route_reserve {met1 0.4 met2 0.2 met3 0.1 met4 0.1}
set global_route_args {}
set scan_chains {clk {0 1 2 3} ring_clk {4}}
set top_routing_layer met4

# Repair may spend area for speed: the engine has room (about half its
# cells' area free after the tree), and its slowest paths miss by a few
# tens of picoseconds
set repair_settings {-area_per_period 20}

# Hold slack that repair keeps in hand. The flow times ff on the maximum
# wire rules, and sign-off, on the minimum ones, finds up to 0.035 ns less
# hold slack on the inputs into the window banks, so repair keeps 0.1 ns.
set hold_margin 0.1

# Spare clusters: about 2% of the placed cells. A cluster holds either
# part of the presampler change in each of its synthesized forms, and a
# few buffers, reset flops, a delay cell and a diode. A grid of single
# buffers, about 70 um apart, isolates a register that a change reads from
# the long wire to a cluster.
set spare_clusters 6
set spare_grid {sky130_fd_sc_hd__buf_4 8 8}
set spare_cluster {
    sky130_fd_sc_hd__fa_2          11
    sky130_fd_sc_hd__inv_2          8
    sky130_fd_sc_hd__nand2_2        6
    sky130_fd_sc_hd__o21ai_2        6
    sky130_fd_sc_hd__a21oi_2        3
    sky130_fd_sc_hd__buf_4          2
    sky130_fd_sc_hd__mux2_2         3
    sky130_fd_sc_hd__xnor2_2        3
    sky130_fd_sc_hd__nor2_2         2
    sky130_fd_sc_hd__xor2_2         2
    sky130_fd_sc_hd__and2_2         2
    sky130_fd_sc_hd__or2_2          2
    sky130_fd_sc_hd__a22oi_2        1
    sky130_fd_sc_hd__nand3_2        1
    sky130_fd_sc_hd__sdfrtp_1       2
    sky130_fd_sc_hd__dlygate4sd3_1  1
    sky130_fd_sc_hd__diode_2        1
}
