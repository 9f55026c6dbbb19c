# Waal-FEX L64: the long-latency derivative on 2 KB SRAMs, built from the
# copy of the sources with both ECOs applied, around the shipped engine
include = ["signoff/waal_fex_l64.limits.toml"]
design = "build/eco/designs/waal_fex_l64.json"
patience = 4

# The static drop is also read on the placed floorplan: -D stage=place
[vars]
stage = "final"

[files]
synth = "build/waal_fex_l64/synth/waal_fex_l64.v"
def = "build/waal_fex_l64/$stage/waal_fex_l64.def"
gds = "build/waal_fex_l64/final/waal_fex_l64.gds"

[[mode]]
name = "func"
sdc = ["constraints/waal_fex_l64/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/waal_fex_l64/shift.sdc"]

# The layout's run-time copy of the kit's LEF, with a gate area on every
# input pin for the antenna rules
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/waal_fex_l64/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The shipped engine: the ECO'd engine's views, GDS and sign-off report as
# they were signed off
[[macro]]
name = "cluster_engine"
lef = "build/eco/cluster_engine/abstract/cluster_engine.lef"
gds = "build/eco/cluster_engine/final/cluster_engine.gds"
lib = { slow = "build/eco/cluster_engine/abstract/cluster_engine_ss.lib", typical = "build/eco/cluster_engine/abstract/cluster_engine_tt.lib", fast = "build/eco/cluster_engine/abstract/cluster_engine_ff.lib" }
report = "build/signoff/cluster_engine-eco/report.json"

# The engines' scan inputs come from retiming flops that hold their
# power-on value while scan_en is low, where the RTL wires them to the
# ports; with scan_en low no engine register reads them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core.u_engine0/scan_in[0]" = 0, "u_core.u_engine0/scan_in[1]" = 0, "u_core.u_engine0/scan_in[2]" = 0, "u_core.u_engine0/scan_in[3]" = 0, "u_core.u_engine1/scan_in[0]" = 0, "u_core.u_engine1/scan_in[1]" = 0, "u_core.u_engine1/scan_in[2]" = 0, "u_core.u_engine1/scan_in[3]" = 0, "u_core.u_engine2/scan_in[0]" = 0, "u_core.u_engine2/scan_in[1]" = 0, "u_core.u_engine2/scan_in[2]" = 0, "u_core.u_engine2/scan_in[3]" = 0, "u_core.u_engine3/scan_in[0]" = 0, "u_core.u_engine3/scan_in[1]" = 0, "u_core.u_engine3/scan_in[2]" = 0, "u_core.u_engine3/scan_in[3]" = 0, "u_core.u_engine0/scan_in[4]" = 0, "u_core.u_engine1/scan_in[4]" = 0, "u_core.u_engine2/scan_in[4]" = 0, "u_core.u_engine3/scan_in[4]" = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains and their retiming flops are added after placement; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync"

# Crossings of the top's ring node: the configuration transfer as in each
# engine, and the status transfer of the counters to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_top_ring.u_transfer.request", "u_core.u_top_ring.u_transfer.acknowledge", "u_core.u_top_ring.u_transfer.refetch", "u_core.u_top_ring.u_transfer.ring_ready", "u_core.u_top_ring.u_transfer.generation", "u_core.u_top_ring.u_status.request", "u_core.u_top_ring.u_status.acknowledge"]
reason = "four-phase requests and acknowledges of both transfers, the core's refetch request, the ring side's ready flag and the Gray-coded generation, each bit into a sync_2ff of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_top_ring.u_transfer.holding", "u_core.u_top_ring.u_transfer.holding_generation", "u_core.u_top_ring.u_status.snapshot"]
reason = "loaded before the request rises and held until the acknowledge returns; the receiving side copies them only on the synchronized request"

[[timing.macro_pin]]
name = ["u_core.u_sram*.u_macro/addr0*", "u_core.u_sram*.u_macro/addr1*", "u_core.u_sram*.u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns slew limit on its address and mask pins that no cell of the kit meets; the SDC bounds their slew instead"

# L64 keeps at least 0.10 ns of setup at ss and 0.03 ns of hold at ff in
# both modes, as the base does.
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 0.10

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.03

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.03

# The L64 testbench's runs beyond the twelve that a bench list may hold, with the design's
# sources and the copy's bench files
[[extra_bench]]
top = "waal_fex_l64_tb"
files = [
    "build/eco/designs/waal_fex_l64_case_folder.sv",
    "build/eco/source/tb/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "build/eco/source/tb/waal_fex_l64_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2", "+test=align", "+test=cluster", "+test=cuts", "+test=saturate"]
