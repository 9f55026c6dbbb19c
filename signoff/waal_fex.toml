# Waal-FEX top level
include = "signoff/waal_fex.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/waal_fex/synth/waal_fex.v"
def = "build/waal_fex/final/waal_fex.def"
gds = "build/waal_fex/final/waal_fex.gds"

[[mode]]
name = "func"
sdc = ["constraints/waal_fex/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/waal_fex/shift.sdc"]

# The layout's run-time copy of the kit's LEF, with a gate area on every
# input pin for the antenna rules
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/waal_fex/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "cluster_engine"
lef = "build/cluster_engine/abstract/cluster_engine.lef"
gds = "build/cluster_engine/final/cluster_engine.gds"
# Views of the routed engine, one corner a session
lib = { slow = "build/cluster_engine/abstract/cluster_engine_ss.lib", typical = "build/cluster_engine/abstract/cluster_engine_tt.lib", fast = "build/cluster_engine/abstract/cluster_engine_ff.lib" }

# The engines' clk-chain scan inputs come from retiming flops that hold
# their power-on value while scan_en is low, where the RTL wires them to
# the ports; with scan_en low no engine register reads them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine0/scan_in[0]" = 0, "u_engine0/scan_in[1]" = 0, "u_engine0/scan_in[2]" = 0, "u_engine0/scan_in[3]" = 0, "u_engine1/scan_in[0]" = 0, "u_engine1/scan_in[1]" = 0, "u_engine1/scan_in[2]" = 0, "u_engine1/scan_in[3]" = 0, "u_engine2/scan_in[0]" = 0, "u_engine2/scan_in[1]" = 0, "u_engine2/scan_in[2]" = 0, "u_engine2/scan_in[3]" = 0, "u_engine3/scan_in[0]" = 0, "u_engine3/scan_in[1]" = 0, "u_engine3/scan_in[2]" = 0, "u_engine3/scan_in[3]" = 0 }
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
from = ["u_top_ring.u_transfer.request", "u_top_ring.u_transfer.acknowledge", "u_top_ring.u_transfer.refetch", "u_top_ring.u_transfer.ring_ready", "u_top_ring.u_transfer.generation", "u_top_ring.u_status.request", "u_top_ring.u_status.acknowledge"]
reason = "four-phase requests and acknowledges of both transfers, the core's refetch request, the ring side's ready flag and the Gray-coded generation, each bit into a sync_2ff of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring.u_transfer.holding", "u_top_ring.u_transfer.holding_generation", "u_top_ring.u_status.snapshot"]
reason = "loaded before the request rises and held until the acknowledge returns; the receiving side copies them only on the synchronized request"

[[timing.macro_pin]]
name = ["u_sram*.u_macro/addr0*", "u_sram*.u_macro/addr1*", "u_sram*.u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns slew limit on its address and mask pins that no cell of the kit meets; the SDC bounds their slew instead"
