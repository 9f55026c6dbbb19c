# Waal-FEX L64 top level, the long-latency derivative: a 64-crossing latency
# buffer on eight sky130_sram_2kbyte_1rw1r_32x512_8, with the cluster engine
# reused unchanged as a hardened block. The specification's limits.
kind = "block"
kit = "sky130hd"
cells = 24000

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

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["l1a*"]
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["obj_*"]
modes = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["ro_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["obj_*"]
load_ff = 30.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

[[goal]]
figure = "bench_cycles_per_crossing"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 22.0

# Outline: the base's floorplan with the larger SRAM row, 8 x 416.54 um turned macros and nine 56 um gaps and margins
# (3,836.3 um wide) over the base's spine and engine row with the 683.1 um macro height (1,840.3 um tall),
# 7,060,000 um2 at about 2.08 to 1, with 2% for the gaps and the spine to grow
[[goal]]
figure = "die_area_um2"
max = 7200000.0
