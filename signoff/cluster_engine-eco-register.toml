# Cluster engine with a new register on spare flops: a trial of the ECO
# stage (make eco-register), not the ECO of record. The presampler change
# holds the upper two bits of S0 / 2 in a register for a crossing
# (tests/cases/eco_register_presampler.patch on the ECO copy), so its
# function is that of the trial's own synthesis, which the equivalence
# check compares against. Run with --only equiv,clocks,slack.
include = ["signoff/cluster_engine.limits.toml", "signoff/cluster_engine.common.toml"]
design = "build/eco/designs/cluster_engine.json"

[files]
synth = "build/eco_register/cluster_engine/synth_full/cluster_engine.v"
def = "build/eco_register/cluster_engine/final/cluster_engine.def"
gds = "build/eco_register/cluster_engine/final/cluster_engine.gds"

# The trial keeps the ECO's bars: at least 0.10 ns of setup at ss and
# 0.03 ns of hold at ff, in both modes, since the new flops' scan links
# are timed in shift.
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.10

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.03

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.03
