#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Checks run on every landing
# =============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

failures=0
passes=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass  $name"
        passes=$((passes + 1))
    else
        echo "FAIL  $name (log $out/$name.log)"
        tail -20 "$out/$name.log"
        failures=$((failures + 1))
    fi
}

# Sign-off verdicts are read from the last line, because PARTIAL exits 0.
signoff_step() {
    local name=$1
    shift
    echo "=== $name"
    if signoff run signoff/scatter_engine.toml "$@" --out "$out/$name" > "$out/$name.log" 2>&1 \
        && tail -1 "$out/$name.log" | grep -q "^SIGNOFF \(PASS\|PARTIAL\)"; then
        echo "pass  $name: $(tail -1 "$out/$name.log")"
        passes=$((passes + 1))
    else
        echo "FAIL  $name (log $out/$name.log)"
        grep -E "^(FAIL|ERROR)" "$out/$name.log" | head -20 || true
        tail -3 "$out/$name.log"
        failures=$((failures + 1))
    fi
}

# =============================================================================
# Function
# =============================================================================
signoff_step function --only lock,design,bench,coverage,mutants
step model python3 -m pytest -q model/
step bench_lanes_3 scripts/bench_lanes.sh 3 +test=fence_rate

# =============================================================================
# Flow through global placement
# =============================================================================
step gpl make gpl

if [ -f build/scatter_engine/gpl/scatter_engine.odb ]; then
    signoff_step early --early build/scatter_engine/gpl/scatter_engine.odb
    step floorplan_check env FLOORPLAN_CHAINS=required FLOORPLAN_DB=build/scatter_engine/gpl/scatter_engine.odb \
        openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl
else
    echo "FAIL  early and floorplan_check: no global placement database"
    failures=$((failures + 2))
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
