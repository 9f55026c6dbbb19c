# Waal-FEX reassembled after the presampler ECO: the top's own database as
# signed off, with the ECO'd engine's views and GDS
include = ["signoff/waal_fex.limits.toml", "signoff/waal_fex.common.toml"]
design = "build/eco/designs/waal_fex.json"
patience = 4

[files]
synth = "build/waal_fex/synth/waal_fex.v"
def = "build/eco/waal_fex/final/waal_fex.def"
gds = "build/eco/waal_fex/final/waal_fex.gds"

[[macro]]
name = "cluster_engine"
lef = "build/eco/cluster_engine/abstract/cluster_engine.lef"
gds = "build/eco/cluster_engine/final/cluster_engine.gds"
# Views of the ECO'd engine, one corner a session, and its own sign-off
lib = { slow = "build/eco/cluster_engine/abstract/cluster_engine_ss.lib", typical = "build/eco/cluster_engine/abstract/cluster_engine_tt.lib", fast = "build/eco/cluster_engine/abstract/cluster_engine_ff.lib" }
report = "build/signoff/cluster_engine-eco/report.json"

# The ECO changes the engine alone, and no timing ECO was needed at the top:
# its database is the signed-off one. Sign-off refuses a start that is the
# final layout itself, so the table starts from the signed-off netlist and
# holds its ports, netlist and clock tree; make eco-top-same holds the DEF,
# netlist and extraction to the signed-off files byte for byte.
[frozen]
start = "build/waal_fex/final/waal_fex.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "no timing ECO was needed at the top, so its database is the signed-off one"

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
