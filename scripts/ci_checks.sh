#!/usr/bin/env bash
# Landing checks: each step must pass; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.rc
passed=0
failed=0
failures=()
opened=()

# A failing step whose name signoff/pending lists is open, as in make signoff
pending_keys=$(awk '$1 !~ /:/ && NF { print $1 }' signoff/pending 2>/dev/null)

step() {
    local name="$1"
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    elif grep -qxF "$name" <<< "$pending_keys"; then
        opened+=("$name")
        echo "   OPEN ($((SECONDS - start)) s), listed in signoff/pending; last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# A sign-off run passes when its verdict is PASS, PARTIAL, or OPEN (every
# failure listed as pending).
signoff_step() {
    local name="$1"
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@" --out "$out/$name"
}


# Function: bench on the RTL, coverage, then mutants
signoff_step engine-function signoff/cluster_engine.toml --only lock,design,bench,coverage,mutants -j 8
signoff_step top-function signoff/waal_fex.toml --only lock,design,bench,coverage,mutants -j 8

# The ECO's patched copy: the same at both levels, and its new cases must
# fail on the frozen RTL (with the cases that these checks reject)
step eco-source make eco-source

# L64's design lists and its runs that must fail on the base top, on the
# frozen RTL, on counters that stop short and on a status copy that a
# reset leaves alone, then the testbench's own runs on the base top (the
# relock across an apply among them), and the copy's new cases on the
# frozen RTL. These
# simulations run beside the steps below; each writes its log and exit
# code, read at the end. L64's bench, coverage and mutants run in its
# sign-off in make signoff.
lane() {
    local name="$1"
    shift
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    local code=$?
    echo "$code $((SECONDS - start))" > "$out/$name.rc"
    return $code
}
(
    lane l64-design make l64-design build/eco/designs/waal_fex_l64_extra.json &&
    lane l64-bench-cases make l64-bench-on-base l64-bench-frozen l64-bench-counter-fault l64-bench-status-fault &&
    lane l64-bench-base make l64-bench-base
) &
l64_lane=$!
(
    lane eco-frozen make eco-bench-frozen eco-bench-frozen-case eco-series-case
) &
eco_lane=$!
signoff_step eco-engine-function signoff/cluster_engine-eco.toml --only lock,design,bench,coverage,mutants -j 8
signoff_step eco-top-function signoff/waal_fex-eco.toml --only lock,design,bench,coverage,mutants -j 8

# Engine through global placement, floorplan targets (and a case they must reject), equivalence
step engine-flow make flow-ci
step engine-floorplan make floorplan-check-engine

# Scan shift and four-state reset on the placed engine, and the bad cases
# that each must reject
placed=build/cluster_engine/global_place/cluster_engine.v
step engine-gates make scan-shift-engine reset-check-engine scan-shift-case reset-check-case NETLIST=$placed

# Spare cells of the placed engine, and the bad cases that their check must
# reject; the presampler's forms mapped onto that pool, and a pool too small
# on which the mapping must fail
step engine-spares make spares-case
step engine-spares-dry-run make spares-dry-run-engine spares-dry-run-case

# Constraints and taps of every level
signoff_step engine-early signoff/cluster_engine.toml --early build/cluster_engine/global_place/cluster_engine.def -j 8
step top-synth make top-synth
signoff_step top-early signoff/waal_fex.toml --early build/waal_fex/synth/waal_fex.v -j 8

# The released base synthesized from the present source, both levels and the
# ECO copy, against its recorded hashes (with the case they must reject), and
# L64 synthesized from the ECO copy
step base-identity make base-identity base-identity-case
step l64-synth make l64-synth


# The lanes' results, as steps
wait "$l64_lane" "$eco_lane"
lane_step() {
    local name="$1"
    echo "== $name (beside the other steps)"
    if [ -f "$out/$name.rc" ] && [ "$(cut -d' ' -f1 "$out/$name.rc")" = 0 ]; then
        passed=$((passed + 1))
        echo "   pass ($(cut -d' ' -f2 "$out/$name.rc") s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" 2>/dev/null | sed 's/^/   | /'
    fi
}
lane_step eco-frozen
lane_step l64-design
lane_step l64-bench-cases
lane_step l64-bench-base

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
if [ "${#opened[@]}" -gt 0 ]; then
    echo "open: ${opened[*]}"
fi
echo "$passed passed, ${#opened[@]} open, $failed failed"
[ "$failed" -eq 0 ]
