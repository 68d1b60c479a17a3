#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh: landing checks, model to tile placement
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each step leaves its log and a status file, so steps may run side by side.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.status"
        echo "pass $name ($((SECONDS - started)) s)"
    else
        echo fail > "$out/$name.status"
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -n 30 "$out/$name.log"
    fi
}

# signoff exits 0 on an open or partial verdict, so the verdict line is read too
verdict() {
    signoff run "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
    grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out/$current.log"
}

signoff_step() {
    current=$1
    step "$@"
}

# ----------------------------------------------------------------------------
# Top-level benches and mutants, beside the tile work
# ----------------------------------------------------------------------------

signoff_step function_top verdict signoff/ledger_bvh.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff_top -j 5 &
top_job=$!

# ----------------------------------------------------------------------------
# Model, tile benches, tile through global placement
# ----------------------------------------------------------------------------

step model python3 -m model.selftest
step four_state scripts/four_state.sh
step four_state_rejects make test-four-state-rejects
signoff_step function_tile verdict signoff/ledger_tile.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff_tile -j 4
step flow_tile make tile-place FLOW_THREADS=6
step floorplan_tile make check-floorplan BLOCK=ledger_tile
step floorplan_rejects make test-check-floorplan
step slvt_rejects make test-check-floorplan-slvt
step placed_rejects make test-check-floorplan-placed
step scan_shift_tile make tile-scan-shift CHECK_TILE_STAGE=3_place
step scan_shift_rejects make test-scan-shift
step flow_checks_reject make test-flow-checks
step model_tables make test-model-tables
signoff_step early_tile verdict signoff/ledger_tile.toml \
    --early build/ledger_tile/3_place.odb --out build/ci/early_tile -j 4

# ----------------------------------------------------------------------------
# Top through synthesis, judged with the placed tile's views
# ----------------------------------------------------------------------------

step tile_views make top-tile-views TILE_STAGE=3_place FLOW_THREADS=4
step synth_top make top-synth FLOW_THREADS=6
step flat_timing_rejects make test-flat-timing CHECK_TOP_NETLIST=build/ledger_bvh/1_synth.v CHECK_TILE_STAGE=3_place
signoff_step early_top verdict signoff/ledger_bvh.toml \
    --early build/ledger_bvh/1_synth.v --out build/ci/early_top -j 4

wait $top_job

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=$(grep -l '^pass' "$out"/*.status | wc -l)
failed=$(grep -l '^fail' "$out"/*.status | wc -l)
for status in "$out"/*.status; do
    if grep -q '^fail' "$status"; then
        echo "failed: $(basename "$status" .status)"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
