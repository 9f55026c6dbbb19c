#!/usr/bin/env python3
"""Writes the L64 testbench's further design lists beside L64's own list in the patched copy.

Usage: scripts/l64_designs.py COPY OUTPUT_FOLDER

OUTPUT_FOLDER already holds the copy's lists with paths from the project's root, L64's
(waal_fex_l64.json) and the base top's (waal_fex.json). This writes
waal_fex_l64_extra.json with the runs that signoff/waal_fex_l64.toml gives the L64 testbench as
an extra bench, waal_fex_l64_base.json with the testbench's own runs on the base top at a depth
of 32 (the cases of tests/cases/l64_base), and waal_fex_l64_on_base.json with every L64 run on
the base top, where the runs that depend on the depth must fail.
"""

import json
import os
import sys
import tomllib

copy, output = sys.argv[1], sys.argv[2]
bench_top = "waal_fex_l64_tb"


def relocate(paths):
    located = [os.path.join(copy, path) for path in paths]
    missing = [path for path in located if not os.path.exists(path)]
    if missing:
        sys.exit(f"missing in the copy: {' '.join(missing)}")
    return located


def read(name):
    path = os.path.join(output, name)
    if not os.path.exists(path):
        sys.exit(f"no design list {path}")
    return json.load(open(path))


def write(name, design):
    with open(os.path.join(output, name), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


l64 = read("waal_fex_l64.json")
base = read("waal_fex.json")
bench = l64["bench"]
if bench["top"] != bench_top:
    sys.exit(f"waal_fex_l64.json runs {bench['top']}, expected {bench_top}")

# The extra runs, as the configuration lists them
with open(relocate(["signoff/waal_fex_l64.toml"])[0], "rb") as handle:
    extra = tomllib.load(handle).get("extra_bench", [])
extra_runs = [plusargs for entry in extra if entry["top"] == bench_top
              for plusargs in entry["plusargs"]]
if not extra_runs:
    sys.exit(f"no extra run of {bench_top} in signoff/waal_fex_l64.toml")
write("waal_fex_l64_extra.json", dict(l64, bench=dict(bench, plusargs=extra_runs)))

# The testbench on the base top: the base's SRAM model, no define of L64's, BASE_TOP
l64_folder = [path for path in bench["files"] if path.endswith("_case_folder.sv")]
testbench = [path for path in bench["files"] if path.endswith(f"/{bench_top}.sv")]
base_sram = [path for path in base["bench"]["files"] if "sky130_sram" in path]
if len(l64_folder) != 1 or len(testbench) != 1 or len(base_sram) != 1:
    sys.exit("expected one case folder and one testbench in L64's list, one SRAM model in the base's")
base_bench = dict(bench, files=base_sram + testbench, defines=["BASE_TOP"])
base_bench.pop("seconds", None)

folder = "tests/cases/l64_base"
case_folder = os.path.join(output, "waal_fex_l64_base_case_folder.sv")
with open(case_folder, "w") as handle:
    handle.write(f'`define CASE_FOLDER "{os.path.join(copy, folder)}"\n')
names = sorted(name[:-len("_param.hex")] for name in os.listdir(os.path.join(copy, folder))
               if name.endswith("_param.hex"))
if not names:
    sys.exit(f"no case in {folder} of the copy")
write("waal_fex_l64_base.json", dict(base, bench=dict(
    base_bench, files=[case_folder] + base_bench["files"], data=relocate([folder]),
    plusargs=[f"+test={name}" for name in names])))

# L64's cases on the base top
write("waal_fex_l64_on_base.json", dict(base, bench=dict(
    base_bench, files=l64_folder + base_bench["files"],
    plusargs=bench["plusargs"] + extra_runs)))
