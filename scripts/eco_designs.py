#!/usr/bin/env python3
"""Writes the ECO's design lists, with paths from the project's root into the patched copy.

Usage: scripts/eco_designs.py COPY OUTPUT_FOLDER [DESIGN_LIST]

The testbenches run from the project's root, as sign-off runs them, so every file and data
folder is named through COPY, and a first bench file defines the copy's case folder for the
testbenches. The engine's own testbench comes from the frozen engine configuration's extra
bench, and the top's extra runs from the extra bench of the top's ECO configuration.

With DESIGN_LIST (such as designs/waal_fex_l64.json), only that list is written, under its
own name, with its bench's data folder as the case folder.
"""

import json
import os
import sys
import tomllib

copy, output = sys.argv[1], sys.argv[2]
case_folder = os.path.join(output, "case_folder.sv")
single = sys.argv[3] if len(sys.argv) > 3 else None


def relocate(paths):
    located = [os.path.join(copy, path) for path in paths]
    missing = [path for path in located if not os.path.exists(path)]
    if missing:
        sys.exit(f"missing in the copy: {' '.join(missing)}")
    return located


def write(name, design):
    with open(os.path.join(output, name), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


os.makedirs(output, exist_ok=True)

# One other design list, such as a derivative's
if single:
    name = os.path.basename(single)
    design = json.load(open(os.path.join(copy, single)))
    design["files"] = relocate(design["files"])
    bench = design["bench"]
    bench["data"] = relocate(bench["data"])
    if len(bench["data"]) != 1:
        sys.exit(f"{single}: {len(bench['data'])} data folders, expected one for the case folder")
    own_folder = os.path.join(output, f"{os.path.splitext(name)[0]}_case_folder.sv")
    with open(own_folder, "w") as handle:
        handle.write(f'`define CASE_FOLDER "{bench["data"][0]}"\n')
    bench["files"] = [own_folder] + relocate(bench["files"])
    design["spec"] = relocate([design["spec"]])[0]
    design["model"] = relocate([design["model"]])[0]
    write(name, design)
    sys.exit(0)

with open(case_folder, "w") as handle:
    handle.write(f'`define CASE_FOLDER "{copy}/tests/cases"\n')

# Both levels' benches of the copy
for source, name in (("design.json", "waal_fex.json"),
                     ("designs/cluster_engine.json", "cluster_engine.json")):
    design = json.load(open(os.path.join(copy, source)))
    design["files"] = relocate(design["files"])
    bench = design["bench"]
    bench["files"] = [case_folder] + relocate(bench["files"])
    bench["data"] = relocate(bench["data"])
    design["spec"] = relocate([design["spec"]])[0]
    design["model"] = relocate([design["model"]])[0]
    write(name, design)

# The engine's own testbench
with open(os.path.join(copy, "signoff/cluster_engine.toml"), "rb") as handle:
    extra = tomllib.load(handle)["extra_bench"]
if len(extra) != 1:
    sys.exit(f"{len(extra)} extra benches in the engine configuration, expected one")
engine = json.load(open(os.path.join(output, "cluster_engine.json")))
engine_files = set(engine["files"])
own_files = relocate(extra[0]["files"])
engine["bench"] = {
    "top": extra[0]["top"],
    "files": [case_folder] + [path for path in own_files if path not in engine_files],
    "inc": [],
    "data": engine["bench"]["data"],
    "timescale": extra[0]["timescale"],
    "plusargs": extra[0]["plusargs"],
}
write("cluster_engine_own.json", engine)

# The top's extra runs, on the copy's design and bench
with open(os.path.join(copy, "signoff/waal_fex-eco.toml"), "rb") as handle:
    extra = tomllib.load(handle).get("extra_bench", [])
top = json.load(open(os.path.join(output, "waal_fex.json")))
runs = [plusargs for bench in extra if bench["top"] == top["bench"]["top"]
        for plusargs in bench["plusargs"]]
if not runs:
    sys.exit("no extra run of the top's testbench in signoff/waal_fex-eco.toml")
top["bench"]["plusargs"] = runs
write("waal_fex_extra.json", top)
