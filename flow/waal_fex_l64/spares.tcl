# Spare clusters of Waal-FEX L64, by the base top's floorplan regions

# The regions and the placement of the clusters are the base's procedures,
# read from the macros that L64 places. The mix and the count are L64's.
source flow/waal_fex/spares.tcl

# Count. The taller SRAM row puts the north margin farther from the spine,
# and at L64's reach of 470 um 21 clusters go to cells beyond the regions'
# clusters (four in the base), mostly along the north margin, the gaps'
# upper ends and the die's corners. 46 leaves the regions what they have
# in the base: six in the west band and two each in spines 3 and 6.
set spare_clusters 46

# Reach (um): the buffered run on L64's own extracted wire against the
# least slack of its sizing cases (make spares-reach-l64, which also holds
# this figure and L64_SPARE_DISTANCE_MAX in mk/targets.mk to it). With the
# taps balanced to 0.1 ns the tie order's least slack fell to 1.545 ns,
# and the reach from 590 to 470 um.
set spare_reach 470

# Mix. The plateau rule is RTL in L64, so its four parts a cluster are gone
# (48 xnor2_1 and 12 nand4_2 in the base). A cluster takes one part of each
# of the tie order, the status counter and the readout field whole, and two
# parts of the peak rule, since only five clusters lie within reach of the
# above_previous registers and its eight parts then go whole into four of
# them. It holds 16 buffers for long wires (8 in the base), since the
# status counter's cluster on the final layout gave 15 of its outputs one,
# and the base's reset flops, delay cells, diode and full adders.
set spare_cluster {
    sky130_fd_sc_hd__xnor2_1       16
    sky130_fd_sc_hd__inv_2         24
    sky130_fd_sc_hd__xor2_1         8
    sky130_fd_sc_hd__o21ai_2       16
    sky130_fd_sc_hd__a21oi_2       10
    sky130_fd_sc_hd__nand2_2        8
    sky130_fd_sc_hd__or2_2          6
    sky130_fd_sc_hd__and2_2         4
    sky130_fd_sc_hd__nor2_2         6
    sky130_fd_sc_hd__nand4_2        4
    sky130_fd_sc_hd__buf_4         16
    sky130_fd_sc_hd__a22oi_2        6
    sky130_fd_sc_hd__nand3_2        2
    sky130_fd_sc_hd__nor3_2         2
    sky130_fd_sc_hd__mux2_2         2
    sky130_fd_sc_hd__fa_2           2
    sky130_fd_sc_hd__sdfrtp_1       2
    sky130_fd_sc_hd__dlygate4sd3_1  2
    sky130_fd_sc_hd__diode_2        1
}
