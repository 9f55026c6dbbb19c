# Cluster engine clock trees: clk from the middle of the north edge, and
# the small ring_clk tree

# The sinks are grouped in clusters of up to 20 within 60 um, and the tree
# is held to 150 ps of skew so that it does not spend skew on timing.
clock_tree_synthesis -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -sink_clustering_size 20 \
    -sink_clustering_max_diameter 60 -max_skew 0.15
repair_clock_nets
