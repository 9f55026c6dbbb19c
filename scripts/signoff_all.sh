#!/usr/bin/env bash
# Full sign-off of every level from the committed sources: layouts to GDS,
# the sign-off command at each level, and the project's own checks of what
# the command does not measure. Every step runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-all
mkdir -p "$out"
threads=${SIGNOFF_THREADS:-8}
# SIGNOFF_ARGS=--release holds every level to the release bars, against
# the figures that runs/signoff.csv records, so that run records nothing
passed=0
failed=0
failures=()
opened=()

# A step of the project's own whose miss stands in signoff/pending, under
# its name as the key, is open: it still runs and prints, and is counted
# apart. Sign-off's own rows (NAME:CHECK) are the command's business.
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
        tail -n 15 "$log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

# Only SIGNOFF PASS signs a level off
signoff_level() {
    local record=--record
    case " ${SIGNOFF_ARGS:-} " in
        *" --release "*) record="" ;;
    esac
    signoff run "signoff/$1.toml" -j "$threads" $record ${SIGNOFF_ARGS:-} | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# The spine's signal wires use at most 70% of its horizontal tracks in
# global route: spine_tracks LEVEL TARGET
spine_tracks() {
    make "$2" || return 1
    awk '$1 == "spine" { split($5, share, "/"); print "spine signal wires, busiest cut: " share[1] "% of the horizontal tracks";
        found = 1; exit (share[1] + 0 > 70.0) } END { if (!found) { print "no spine row"; exit 1 } }' \
        "build/$1/groute/route_usage.txt"
}

# Layouts; without them nothing else can run
if ! make FLOW_THREADS="$threads" engine-gds engine-abstract top-gds top-abstract > "$out/layout.log" 2>&1; then
    echo "layout build failed, last lines of $out/layout.log:"
    tail -n 25 "$out/layout.log"
    exit 1
fi

# Supply feed points of both levels, from the final layouts
step feed-points python3 scripts/feed_points.py build/waal_fex/final/waal_fex.def \
    build/cluster_engine/final/cluster_engine.def signoff/cluster_engine.common.toml signoff/waal_fex.common.toml

step engine-signoff signoff_level cluster_engine
step top-signoff signoff_level waal_fex

# Clock network power of each level, from sign-off's instance power table
step engine-clock-power make clock-power-engine
step top-clock-power make clock-power-top

# Tree and hold buffers of each level
step engine-cells make cells-engine
step top-cells make cells-top

# Spare pool of each level against the plan; the top's reach from timing
# and the top's change cases mapped onto its pool, each with the bad cases
# that it must reject
step engine-spares make spares-engine
step top-spares make spares-top spares-top-case
step top-spares-reach make spares-reach-case spares-reach
step top-spares-dry-run make spares-dry-run-top spares-dry-run-top-case

# Outline, placement and scan targets of each level at placement start
step engine-constraints make constraint-check-engine
step engine-floorplan make floorplan-check-engine
step top-floorplan make floorplan-check-top
step spine-tracks spine_tracks waal_fex top-route-usage

# Gate-level checks of the final netlists
step engine-scan-shift make scan-shift-engine
step top-scan-shift make scan-shift-top
step engine-reset make reset-check-engine
step top-reset make reset-check-top

# Flat timing across the levels, and each level's clock trees
step flat-timing make flat-timing
step sram-sensitivity make sram-sensitivity
step engine-clocks make clock-report-engine
step top-clocks make clock-report-top
step handoff make handoff HANDOFF_SET=signed

# The presampler ECO on the signed-off engine and the plateau ECO on the
# signed-off top, both in the metal layers only: the ECOs' own layout
# checks, both ECO configurations, and the same scripts on the ECO'd chip
if ! make FLOW_THREADS="$threads" eco-chip > "$out/eco-layout.log" 2>&1; then
    echo "ECO layout failed, last lines of $out/eco-layout.log:"
    tail -n 25 "$out/eco-layout.log"
    failed=$((failed + 1))
    failures+=("eco-layout")
else
    eco=(GATES=build/eco/gates FLAT_OUT=build/eco/flat CLOCK_OUT=build/eco/clock
        TOP_NETLIST=build/eco/waal_fex/final/waal_fex.v ENGINE_NETLIST=build/eco/cluster_engine/final/cluster_engine.v
        TOP_SPEF=build/signoff/waal_fex-eco/parasitics/CORNER.spef
        ENGINE_SPEF=build/signoff/cluster_engine-eco/parasitics/CORNER.spef)
    step eco-touched make engine-eco-touched
    step eco-engine-spares make spares-eco-engine
    step eco-lef make engine-eco-lef
    step eco-top-touched make top-eco-touched
    step eco-engine-signoff signoff_level cluster_engine-eco
    step eco-top-signoff signoff_level waal_fex-eco
    step eco-engine-scan-shift make scan-shift-engine "${eco[@]}"
    step eco-top-scan-shift make scan-shift-top "${eco[@]}"
    step eco-engine-reset make reset-check-engine "${eco[@]}"
    step eco-top-reset make reset-check-top "${eco[@]}"
    step eco-flat-timing make flat-timing "${eco[@]}"
    step eco-engine-clocks make clock-report-engine "${eco[@]}"
    step eco-top-clocks make clock-report-top "${eco[@]}"
    step eco-handoff make handoff HANDOFF_SET=eco
fi

# Waal-FEX L64 around the shipped engine, the ECO'd one: its layout, its
# sign-off and the same scripts with L64's settings
if ! make FLOW_THREADS="$threads" l64-gds l64-abstract l64-design build/eco/designs/waal_fex_l64_extra.json \
    > "$out/l64-layout.log" 2>&1; then
    echo "L64 layout failed, last lines of $out/l64-layout.log:"
    tail -n 25 "$out/l64-layout.log"
    failed=$((failed + 1))
    failures+=("l64-layout")
else
    step l64-feed-points python3 scripts/feed_points.py build/waal_fex_l64/final/waal_fex_l64.def signoff/waal_fex_l64.toml
    step l64-signoff signoff_level waal_fex_l64
    step l64-clock-power make clock-power-l64
    step l64-cells make cells-l64
    step l64-spares make spares-l64 spares-l64-case
    step l64-spares-reach make spares-reach-l64-case spares-reach-l64
    step l64-spares-dry-run make spares-dry-run-l64 spares-dry-run-l64-case
    step l64-floorplan make floorplan-check-l64
    step l64-spine-tracks spine_tracks waal_fex_l64 route-usage-l64
    step l64-scan-shift make scan-shift-l64
    step l64-reset make reset-check-l64
    step l64-flat-timing make flat-timing-l64
    step l64-sram-sensitivity make sram-sensitivity-l64
    step l64-clocks make clock-report-l64
    step l64-cases make l64-case
    step l64-handoff make handoff HANDOFF_SET=l64
fi

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
if [ "${#opened[@]}" -gt 0 ]; then
    echo "open, listed in signoff/pending: ${opened[*]}"
fi
echo "$passed passed, ${#opened[@]} open, $failed failed"
[ "$failed" -eq 0 ]
