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

# Spare clusters: about 2% of the placed cells, 40 spares a cluster
set spare_clusters 9
