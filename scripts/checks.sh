#!/usr/bin/env bash
# ==============================================================================
# checks.sh   Checks of every landing, step by step
# ==============================================================================

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# A failing step passes CI only if signoff/pending lists its name as a key.
pending() {
    [[ -f signoff/pending ]] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS verdict
    if timeout "$limit" "$@" > "$log_dir/$name.log" 2>&1; then
        verdict=PASS
    elif pending "$name"; then
        verdict=PENDING
    else
        verdict=FAIL
    fi
    echo "$verdict" > "$log_dir/$name.verdict"
    echo "$verdict $name ($((SECONDS - start)) s)"
    if [[ $verdict != PASS ]]; then
        tail -20 "$log_dir/$name.log" | sed 's/^/         /'
    fi
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# The sign-off source checks and the layout flow share no files, so they run
# side by side. A step after a failed layout step runs the failed stage again
# through make, and fails with it.
sources() {
    step sources-slice 3600 signoff run signoff/ahq_slice.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/signoff-slice
    step sources-top   3600 signoff run signoff/ahq.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/signoff-top
}

slice_flow() {
    step flow-slice       3600 make place-slice
    step check-floorplan   300 make check-floorplan
    step early-slice      1800 make early-slice
    step route-slice      3600 make eco-slice abstract-slice
    step equiv-slice      1800 make equiv-slice
    step scan-shift-slice 1800 make scan-shift-slice
}

top_flow() {
    step flow-top         3600 make place-top
    step early-top        1800 make early-top
    step route-top        5400 make final-top views-top
    step equiv-top        1800 make equiv-top
    step scan-shift-top   1800 make scan-shift-top
}

sources > "$log_dir/sources.out" &
(slice_flow; top_flow) > "$log_dir/flow.out" &
wait
cat "$log_dir/sources.out" "$log_dir/flow.out"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
passed=$(grep -lx PASS "$log_dir"/*.verdict 2>/dev/null | wc -l)
excused=$(grep -lx PENDING "$log_dir"/*.verdict 2>/dev/null | wc -l)
failed=$(grep -lx FAIL "$log_dir"/*.verdict 2>/dev/null | wc -l)
((excused)) && echo "$excused failed steps are listed in signoff/pending"
echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))
