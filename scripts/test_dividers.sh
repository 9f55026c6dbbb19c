#!/bin/bash
# Builds the testbench at every legal DIVIDERS and checks the crossing rate and the latency.
#
# Each build takes a copy of the engine whose default DIVIDERS is changed, so the RTL and
# the instantiation stay untouched. The workload (which reads ENGINE_INFO) and cluster runs
# must pass, with cycles_per_crossing 8 and latency_cycles at most 22 in the workload.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/verif}/dividers
engine=rtl/engine/cluster_engine.v
failures=0
table=()

if ! grep -qE 'parameter DIVIDERS = [0-9]+' "$engine"; then
    echo "no 'parameter DIVIDERS = N' default in $engine"
    exit 1
fi

for dividers in 2 3 4 5 6; do
    folder="$build/$dividers"
    mkdir -p "$folder/rtl"
    sed -E "s/parameter DIVIDERS = [0-9]+/parameter DIVIDERS = $dividers/" "$engine" \
        > "$folder/rtl/cluster_engine.v"
    if ! BENCH_BUILD="$folder" scripts/run_bench.sh verilator "$folder/rtl/cluster_engine.v" \
            > "$folder/bench.log" 2>&1; then
        if ! [[ -x "$folder/verilator/Vwaal_fex_tb" ]]; then
            tail -20 "$folder/bench.log"
            echo "DIVIDERS $dividers: build failed"
            exit 1
        fi
    fi
    for run in "+test=workload" "+test=cluster"; do
        name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
        # shellcheck disable=SC2086
        "$folder/verilator/Vwaal_fex_tb" $run "+dividers=$dividers" +period_ns=12.5 \
            > "$folder/$name.log" 2>&1
        last=$(grep -E '^BENCH (PASS|FAIL)' "$folder/$name.log" | tail -1)
        if [[ "$last" != "BENCH PASS" ]]; then
            echo "DIVIDERS $dividers: $run fails ($folder/$name.log)"
            failures=$((failures + 1))
        fi
    done
    log="$folder/test-workload.log"
    rate=$(awk '/^FIGURE cycles_per_crossing/ { print $3 }' "$log")
    latency=$(awk '/^FIGURE latency_cycles/ { print $3 }' "$log")
    if [[ -z "$rate" || -z "$latency" ]]; then
        echo "DIVIDERS $dividers: the workload printed no figures ($log)"
        failures=$((failures + 1))
    elif [[ "$rate" -ne 8 || "$latency" -gt 22 ]]; then
        echo "DIVIDERS $dividers: cycles_per_crossing $rate, latency_cycles $latency"
        failures=$((failures + 1))
    fi
    table+=("$dividers  ${rate:-none}  ${latency:-none}")
done

echo "DIVIDERS  cycles_per_crossing  latency_cycles"
printf '%s\n' "${table[@]}"
if [[ $failures -ne 0 ]]; then
    echo "$failures check(s) failed"
    exit 1
fi
echo "every DIVIDERS keeps 8 cycles per crossing and at most 22 cycles of latency"
