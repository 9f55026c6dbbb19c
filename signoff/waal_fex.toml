# Waal-FEX top level
include = ["signoff/waal_fex.limits.toml", "signoff/waal_fex.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/waal_fex/synth/waal_fex.v"
def = "build/waal_fex/final/waal_fex.def"
gds = "build/waal_fex/final/waal_fex.gds"

# Release 1.0 closed the top with +0.024 ns of setup and +0.002 ns of hold
# (run 06), too little to absorb a small change of the tree or the
# extraction. Releases 1.1 and 1.2 keep 0.10 ns of setup at ss and 0.03 ns
# of hold at ff in both modes.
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

# The top's power counts each engine at the power of its own sign-off and
# each SRAM at its typical view's power with the stated 6 mW added, so this
# goal follows both levels.
# Release 1.3 keeps it within 1% of release 1.2's 110.65 mW. The clock
# network's share is held by make clock-power-top.
[[goal]]
figure = "power_mw"
max = 111.75

[[macro]]
name = "cluster_engine"
lef = "build/cluster_engine/abstract/cluster_engine.lef"
gds = "build/cluster_engine/final/cluster_engine.gds"
# Views of the routed engine, one corner a session
lib = { slow = "build/cluster_engine/abstract/cluster_engine_ss.lib", typical = "build/cluster_engine/abstract/cluster_engine_tt.lib", fast = "build/cluster_engine/abstract/cluster_engine_ff.lib" }
