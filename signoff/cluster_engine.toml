# Cluster engine partition
include = ["signoff/cluster_engine.limits.toml", "signoff/cluster_engine.common.toml"]
design = "designs/cluster_engine.json"

[files]
synth = "build/cluster_engine/synth/cluster_engine.v"
def = "build/cluster_engine/final/cluster_engine.def"
gds = "build/cluster_engine/final/cluster_engine.gds"

# Release 1.2 adds spare cells to the engine of release 1.1. It keeps at
# least 0.10 ns of setup at ss and 0.03 ns of hold at ff, and its power
# within 1% of release 1.1's 4.526 mW. Shift setup at ss has over 5 ns and
# is left out. The clock network's own share is held by make
# clock-power-engine.
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.10

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.03

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.03

[[goal]]
figure = "power_mw"
max = 4.571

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
