# Waal-FEX top level
include = ["signoff/waal_fex.limits.toml", "signoff/waal_fex.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/waal_fex/synth/waal_fex.v"
def = "build/waal_fex/final/waal_fex.def"
gds = "build/waal_fex/final/waal_fex.gds"

[[macro]]
name = "cluster_engine"
lef = "build/cluster_engine/abstract/cluster_engine.lef"
gds = "build/cluster_engine/final/cluster_engine.gds"
# Views of the routed engine, one corner a session
lib = { slow = "build/cluster_engine/abstract/cluster_engine_ss.lib", typical = "build/cluster_engine/abstract/cluster_engine_tt.lib", fast = "build/cluster_engine/abstract/cluster_engine_ff.lib" }
