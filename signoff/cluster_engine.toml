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
