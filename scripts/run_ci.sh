#!/usr/bin/env bash
# Continuous integration steps; each step's log and result are kept in build/ci/
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" | tee "$log_dir/$name.result"
    else
        {
            echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
            tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
        } | tee "$log_dir/$name.result"
    fi
}

# A sign-off run passes on exit 0: PASS, PARTIAL (checks left out by --only or --early), or OPEN, where
# every failed item stands in signoff/pending with its reason. FAIL and ERROR stop it.
signoff_step() {
    signoff run "$@" || return 1
}

# Model, unit test and reset crossings
step model python3 model/test_model.py
step tile_unit tests/tile/run.sh
step reset_crossings sta -no_init -exit scripts/check_reset_crossings.tcl
step reset_bypass_proof tests/formal/run.sh build/ci/reset_bypass

# Function at both levels, beside the tile's flow
# The mutant runs and placement share the machine, seven cores and eight.
function_steps() {
    step signoff_tile_function signoff_step signoff/gldpc_tile.toml --only lock,design,bench,mutants,coverage \
        -j 7 --out build/ci/signoff_tile
    step signoff_top_function signoff_step signoff/gldpc_top.toml --only lock,design,bench,mutants,coverage \
        -j 7 --out build/ci/signoff_top
    step gated_clock tb/gated_clock.sh --build build/ci/gated_clock
}

# Tile through global placement, top through synthesis, then the constraints before routing
# The top's synthesis reads the tile's views. Here they come from the placed tile, because views from the
# routed tile would take CI through the tile's detailed route, which is hours long.
flow_steps() {
    step tile_place make NUM_CORES=8 gldpc_tile-place
    step tile_floorplan_check make NUM_CORES=8 gldpc_tile-check
    step top_synth make NUM_CORES=8 gldpc_tile_view_source=4_place gldpc_top-synth
    step signoff_tile_early signoff_step signoff/gldpc_tile.toml --early build/gldpc_tile/4_place.odb \
        --out build/ci/signoff_tile_early
    step signoff_top_early signoff_step signoff/gldpc_top.toml --early build/gldpc_top/1_synth.v \
        --out build/ci/signoff_top_early
}

function_steps &
function_pid=$!
flow_steps &
flow_pid=$!
wait $function_pid $flow_pid

# Count
results=$(cat "$log_dir"/*.result)
passed=$(grep -c '^PASS' <<<"$results")
failed=$(grep -c '^FAIL' <<<"$results")
expected=12
if [ $((passed + failed)) -ne $expected ]; then
    echo "ci: $((passed + failed)) of $expected steps gave a result"
    failed=$((failed + expected - passed - failed))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
