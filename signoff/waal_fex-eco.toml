# Waal-FEX after both ECOs: the top's metal-only plateau ECO on the
# signed-off top, with the ECO'd engine's views and GDS
include = ["signoff/waal_fex.limits.toml", "signoff/waal_fex.common.toml"]
design = "build/eco/designs/waal_fex.json"
patience = 4

[files]
synth = "build/eco/waal_fex/synth_full/waal_fex.v"
def = "build/eco/waal_fex/final/waal_fex.def"
gds = "build/eco/waal_fex/final/waal_fex.gds"

[[macro]]
name = "cluster_engine"
lef = "build/eco/cluster_engine/abstract/cluster_engine.lef"
gds = "build/eco/cluster_engine/final/cluster_engine.gds"
# Views of the ECO'd engine, one corner a session, and its own sign-off
lib = { slow = "build/eco/cluster_engine/abstract/cluster_engine_ss.lib", typical = "build/eco/cluster_engine/abstract/cluster_engine_tt.lib", fast = "build/eco/cluster_engine/abstract/cluster_engine_ff.lib" }
report = "build/signoff/cluster_engine-eco/report.json"

# The top's ECO builds the plateau logic from spare cells that the
# signed-off top already holds and changes only the metal layers: every
# cell, fill included, keeps its master and place, the clock tree is not
# touched, and the ports, pins and outline stay as the chip sees them.
[frozen]
start = "build/waal_fex/final/waal_fex.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
reason = "a metal-only functional ECO on the signed-off top: spare cells reconnected, only the touched nets routed again"

# The ECO'd chip keeps at least 0.10 ns of setup at ss and 0.03 ns of hold
# at ff in both modes.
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

# No cell is added, removed, resized or moved. The ECO's own count (make
# top-eco-touched) adds the reconnected cells, every spare used among them,
# against 2% of the top's placed cells.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# The plateau run of the top's testbench. The bench list of the copy already holds the
# twelve runs that a bench may have, so the run stands here, with the design's sources
# and the copy's bench files.
[[extra_bench]]
top = "waal_fex_tb"
files = [
    "build/eco/designs/case_folder.sv",
    "build/eco/source/tb/sky130_sram_1kbyte_1rw1r_32x256_8.v",
    "build/eco/source/tb/waal_fex_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=plateau"]
