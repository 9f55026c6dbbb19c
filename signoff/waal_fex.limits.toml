# Waal-FEX top level: the specification's limits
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
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0 }

[[goal]]
figure = "bench_cycles_per_crossing"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 22.0

# Outline at RTL freeze: 3,684.0 x 1,636.98 um, the SRAM row, the engine row and the spine
[[goal]]
figure = "die_area_um2"
max = 6040000.0
