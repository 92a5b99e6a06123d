#!/usr/bin/env bash
# ==============================================================================
# checks.sh   Checks of every landing, step by step
# ==============================================================================

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# A failing step passes CI only if signoff/pending lists its name as a key.
passed=0
failed=0
excused=0
log_dir=build/ci
mkdir -p "$log_dir"

pending() {
    [[ -f signoff/pending ]] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    if timeout "$limit" "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS     $name ($((SECONDS - start)) s)"
    elif pending "$name"; then
        excused=$((excused + 1))
        echo "PENDING  $name ($((SECONDS - start)) s), listed in signoff/pending"
        tail -5 "$log_dir/$name.log" | sed 's/^/         /'
    else
        failed=$((failed + 1))
        echo "FAIL     $name ($((SECONDS - start)) s)"
        tail -20 "$log_dir/$name.log" | sed 's/^/         /'
    fi
}

step sources-slice     3600 signoff run signoff/ahq_slice.toml --only lock,design,bench,mutants -j 8
step sources-top       3600 signoff run signoff/ahq.toml --only lock,design,bench,mutants -j 8
step flow-slice        3600 make place-slice
step route-slice       3600 make route-slice abstract-slice
step flow-top          3600 make place-top
step early-slice       1800 make early-slice
step early-top         1800 make early-top
step check-floorplan    300 make check-floorplan

((excused)) && echo "$excused failed steps are listed in signoff/pending"
echo "$passed passed, $failed failed"
((failed == 0))
