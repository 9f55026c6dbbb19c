# Cluster engine after the presampler ECO, on the patched copy of the
# sources that make eco-source writes
include = ["signoff/cluster_engine.limits.toml", "signoff/cluster_engine.common.toml"]
design = "build/eco/designs/cluster_engine.json"

[files]
synth = "build/eco/cluster_engine/synth_full/cluster_engine.v"
def = "build/eco/cluster_engine/final/cluster_engine.def"
gds = "build/eco/cluster_engine/final/cluster_engine.gds"

# The ECO builds the new adders from spare cells that the signed-off engine
# already holds and changes only the metal layers: every cell, fill
# included, keeps its master and place, the clock tree is not touched, and
# the pins and outline stay as the top sees them.
[frozen]
start = "build/cluster_engine/final/cluster_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only functional ECO on the signed-off engine: spare cells reconnected, only the touched nets routed again"

# The ECO'd engine keeps at least 0.10 ns of setup at ss and 0.03 ns of
# hold at ff.
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.10

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.03

# No cell is added, removed, resized or moved. The ECO's own count (make
# engine-eco-touched) adds the reconnected cells, every spare used among
# them, against 2% of the cells placed at sign-off, spares included.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# The patched engine alone at its own ports, for what the chip's ports do not show: the
# error flags of each engine_id, cfg_apply outside column 0 and the withdrawal of
# a staged set on a ring reset
[[extra_bench]]
top = "cluster_engine_tb"
files = [
    "build/eco/designs/case_folder.sv",
    "build/eco/source/rtl/common/clock_gate.v",
    "build/eco/source/rtl/engine/candidate_output.v",
    "build/eco/source/rtl/engine/cell_thresholds.v",
    "build/eco/source/rtl/engine/cluster_growth.v",
    "build/eco/source/rtl/engine/crossing_config.v",
    "build/eco/source/rtl/engine/cut_products.v",
    "build/eco/source/rtl/engine/depth_weighting.v",
    "build/eco/source/rtl/engine/restoring_divider.v",
    "build/eco/source/rtl/engine/divider_bank.v",
    "build/eco/source/rtl/common/sync_2ff.v",
    "build/eco/source/rtl/common/config_transfer.v",
    "build/eco/source/rtl/common/engine_registers.v",
    "build/eco/source/rtl/common/ring_node.v",
    "build/eco/source/rtl/common/engine_ring.v",
    "build/eco/source/rtl/engine/isolation_ring.v",
    "build/eco/source/rtl/engine/layer_sums.v",
    "build/eco/source/rtl/engine/window_capture.v",
    "build/eco/source/rtl/engine/cluster_engine.v",
    "build/eco/source/tb/cluster_engine_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
    "+engine=0 +ring_phase_ns=37.1",
    "+engine=1 +ring_phase_ns=58.1",
    "+engine=2 +ring_phase_ns=79.1",
    "+engine=3 +ring_phase_ns=11.3",
]
