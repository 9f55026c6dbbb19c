# Cluster engine partition
include = "signoff/cluster_engine.limits.toml"
design = "designs/cluster_engine.json"

[files]
synth = "build/cluster_engine/synth/cluster_engine.v"
def = "build/cluster_engine/final/cluster_engine.def"
gds = "build/cluster_engine/final/cluster_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_engine/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# The column bus reaches every engine and the SRAMs alike, and the engine
# reads only the valid bit, the column and the energies: a disabled link's
# energies are already zero on the bus. Resets come synchronized from the
# top, so test_mode is not read inside the engine.
[[allow]]
what = "unread_input"
names = ["col_parity", "col_link_valid", "test_mode"]
reason = "bus fields that the engine does not need, and a test control that only the top's reset synchronizers use"

# Crossings of the ring node's configuration transfer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_transfer.request", "u_ring.u_transfer.acknowledge", "u_ring.u_transfer.refetch", "u_ring.u_transfer.ring_ready", "u_ring.u_transfer.generation"]
reason = "the transfer's four-phase request and acknowledge, the core's refetch request, the ring side's ready flag and the Gray-coded generation, each bit into a sync_2ff of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_transfer.holding", "u_ring.u_transfer.holding_generation"]
reason = "loaded before the request rises and held until the acknowledge returns; the core copies them into its staged set only on the synchronized request"

[[crossing]]
scheme = "static"
from = ["engine_id"]
reason = "a strap that the top ties to the engine's index and that never changes"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset comes from the top's reset synchronizer of the clock whose registers it reaches (rst_n only clk's, ring_rst_n only ring_clk's); it asserts asynchronously and releases on that clock"

# Port budgets of the engine in its place at the top; the derivation is in
# the integration notes and in the engine's functional constraints.
# engine_id is a strap that the top ties beside each engine
[[timing.port]]
name = ["engine_id*"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["col_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["cfg_apply"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["cand_*", "cfg_staged"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 50.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 60.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 10.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 10.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.5]
output_ns = [0.0, 10.5]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# The engine alone at its own ports, for what the chip's ports do not show: the
# error flags of each engine_id, cfg_apply outside column 0 and the withdrawal of
# a staged set on a ring reset
[[extra_bench]]
top = "cluster_engine_tb"
files = [
    "rtl/common/clock_gate.v",
    "rtl/engine/candidate_output.v",
    "rtl/engine/cell_thresholds.v",
    "rtl/engine/cluster_growth.v",
    "rtl/engine/crossing_config.v",
    "rtl/engine/cut_products.v",
    "rtl/engine/depth_weighting.v",
    "rtl/engine/restoring_divider.v",
    "rtl/engine/divider_bank.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/config_transfer.v",
    "rtl/common/engine_registers.v",
    "rtl/common/ring_node.v",
    "rtl/common/engine_ring.v",
    "rtl/engine/isolation_ring.v",
    "rtl/engine/layer_sums.v",
    "rtl/engine/window_capture.v",
    "rtl/engine/cluster_engine.v",
    "tb/cluster_engine_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
    "+engine=0 +ring_phase_ns=37.1",
    "+engine=1 +ring_phase_ns=58.1",
    "+engine=2 +ring_phase_ns=79.1",
    "+engine=3 +ring_phase_ns=11.3",
]
