# Top clock trees: clk comes down the central SRAM gap to the spine and
# fans out to the top's registers, the SRAM clock pins and the engines'
# clock pins; ring_clk has its own small tree. The engines' insertion delay
# and the SRAM pins are balanced only as far as their timing views tell;
# flat timing judges the result.

# Sinks in clusters of up to 20 within 80 um, skew held to 200 ps
clock_tree_synthesis -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -sink_clustering_size 20 \
    -sink_clustering_max_diameter 80 -max_skew 0.2
repair_clock_nets
