# Spare clusters of Waal-FEX L64, by the base top's floorplan regions

# The regions and the placement of the clusters are the base's procedures,
# read from the macros that L64 places. The mix and the count are L64's.
source flow/waal_fex/spares.tcl

set spare_clusters 29
set spare_reach 650
set spare_cluster {
    sky130_fd_sc_hd__xnor2_1       48
    sky130_fd_sc_hd__inv_2         18
    sky130_fd_sc_hd__xor2_1         8
    sky130_fd_sc_hd__o21ai_2        12
    sky130_fd_sc_hd__a21oi_2        8
    sky130_fd_sc_hd__nand2_2        6
    sky130_fd_sc_hd__or2_2          8
    sky130_fd_sc_hd__and2_2         4
    sky130_fd_sc_hd__nor2_2         4
    sky130_fd_sc_hd__nand4_2        12
    sky130_fd_sc_hd__buf_4          8
    sky130_fd_sc_hd__a22oi_2        4
    sky130_fd_sc_hd__nand3_2        2
    sky130_fd_sc_hd__nor3_2         4
    sky130_fd_sc_hd__mux2_2         2
    sky130_fd_sc_hd__fa_2           2
    sky130_fd_sc_hd__sdfrtp_1       2
    sky130_fd_sc_hd__dlygate4sd3_1  2
    sky130_fd_sc_hd__diode_2        1
}
