#!/bin/bash
# Runs every testbench run of design.json in Verilator and in the simulator.
#
# Usage: scripts/run_bench.sh [verilator|simulator|both] [extra source files...]
# The simulator command comes from SIMULATOR (and SIMULATOR_RANDOM_START for runs that ask
# Verilator for a random start state), set by the tool include of the Makefile.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

which_sims=${1:-both}
shift || true
build=${BENCH_BUILD:-build/verif}
threads=${BENCH_THREADS:-4}
design=${BENCH_DESIGN:-design.json}
period_ns=${BENCH_PERIOD_NS:-12.5}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Sources, defines and runs from design.json; files named on the command line replace the
# RTL file of the same name
mkdir -p "$build"
python3 - "$design" "$build" "$@" <<'EOF' || exit 1
import json
import os
import sys

design_file, build = sys.argv[1], sys.argv[2]
overrides = {os.path.basename(path): path for path in sys.argv[3:]}
design = json.load(open(design_file))
bench = design["bench"]
files = [overrides.get(os.path.basename(path), path) for path in design["files"]]
files += bench["files"]
missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit(f"missing source files: {' '.join(missing)}")
with open(os.path.join(build, "sources.f"), "w") as handle:
    handle.write("\n".join(files) + "\n")
with open(os.path.join(build, "runs.txt"), "w") as handle:
    handle.write("\n".join(bench["plusargs"]) + "\n")
with open(os.path.join(build, "top.txt"), "w") as handle:
    handle.write(bench["top"] + "\n")
with open(os.path.join(build, "defines.txt"), "w") as handle:
    defines = design.get("defines", []) + bench.get("defines", [])
    handle.write("".join(f"-D{name}\n" for name in defines))
EOF
top=$(cat "$build/top.txt")
mapfile -t runs < "$build/runs.txt"
mapfile -t defines < "$build/defines.txt"

failures=0
summary=()

run_one() {
    local simulator=$1
    local plusargs=$2
    local log=$3
    shift 3
    local start end status last
    start=$(date +%s.%N)
    "$@" > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if grep -qE '^BENCH FAIL|%Error|\$error' "$log"; then
        last="BENCH FAIL"
    fi
    local seconds
    seconds=$(awk -v s="$start" -v e="$end" 'BEGIN { printf "%.2f", e - s }')
    if [[ $status -ne 0 || "$last" != "BENCH PASS" ]]; then
        failures=$((failures + 1))
        summary+=("$simulator  $plusargs  FAIL  ${seconds} s  ($log)")
    else
        summary+=("$simulator  $plusargs  pass  ${seconds} s")
    fi
    grep '^FIGURE' "$log" | sed "s/^/    /"
}

# Verilator
if [[ $which_sims == verilator || $which_sims == both ]]; then
    mkdir -p "$build/verilator"
    if ! verilator --binary --timing -j "$threads" --top-module "$top" \
            -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
            --Mdir "$build/verilator" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            -f "$build/sources.f" > "$build/verilator/build.log" 2>&1; then
        tail -20 "$build/verilator/build.log"
        echo "Verilator build failed"
        exit 1
    fi
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
        # shellcheck disable=SC2086
        run_one verilator "$plusargs" "$build/verilator/$name.log" \
            "$build/verilator/V$top" $plusargs "+period_ns=$period_ns"
    done
fi

# Simulator, four-state
if [[ $which_sims == simulator || $which_sims == both ]]; then
    if [[ -z "${SIMULATOR:-}" ]]; then
        echo "SIMULATOR is not set; the tool include of the Makefile names the simulator"
        exit 1
    fi
    mkdir -p "$build/simulator"
    printf '%s\n' "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/simulator/sources.f"
    cat "$build/sources.f" >> "$build/simulator/sources.f"
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
        options=()
        if [[ "$plusargs" == *verilator+rand+reset* ]]; then
            read -r -a options <<< "${SIMULATOR_RANDOM_START:-}"
        fi
        # shellcheck disable=SC2086
        run_one simulator "$plusargs" "$build/simulator/$name.log" \
            $SIMULATOR -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" -f "$build/simulator/sources.f" \
            --top "$top" "${options[@]}" $plusargs "+period_ns=$period_ns"
    done
fi

printf '%s\n' "${summary[@]}"
if [[ $failures -ne 0 ]]; then
    echo "$failures run(s) failed"
    exit 1
fi
echo "all runs pass"
