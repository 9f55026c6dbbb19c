# Cluster engine partition: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 34000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Outline at RTL freeze: 577.5 um square at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 334000.0
