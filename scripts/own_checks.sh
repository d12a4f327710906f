#!/usr/bin/env bash
# =============================================================================
# own_checks.sh
# The project's own checks on the final block
# =============================================================================
# Usage: scripts/own_checks.sh [OUT]
# Runs every check that the sign-off command does not make, on the final
# stage's database, netlist and parasitics (the floorplan check on the placed
# database, before any signal wire), and writes each log to OUT
# (build/own_checks by default). STAGES moves the stage folder, and
# CLOCK_SPEF names other parasitics for the clock check. For an ECO on a
# finished block, START_STAGES names the stage folder of its start (floorplan,
# placement and scan chains), and RESET_FILES the patched RTL files that the
# reset check takes in place of the released ones. Exit 0 only when every
# check passes.
set -uo pipefail

cd "$(dirname "$0")/.."

out=${1:-build/own_checks}
stages=${STAGES:-build/scatter_engine}
start=${START_STAGES:-$stages}
final=$stages/final
read -r -a reset_files <<< "${RESET_FILES:-}"
shopt -s nullglob
chain_reports=("$start"/*/scan_chains.rpt)
shopt -u nullglob
chain_report="no single chain report in $start"
(( ${#chain_reports[@]} == 1 )) && chain_report=${chain_reports[0]}
spef=${CLOCK_SPEF:-$stages/views/scatter_engine.spef}
rm -rf "$out"
mkdir -p "$out"

failures=0
check() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (exit $?, log $out/$name.log)"
        grep -E "^(MISS|FAIL)" "$out/$name.log" | head -5
        failures=$((failures + 1))
    fi
}

openroad="openroad -no_init -no_splash -threads 4 -exit"

# =============================================================================
# Checks
# =============================================================================
check scan_flush     scripts/scan_flush.sh "$final/scatter_engine.v" "$chain_report"
check reset_check    scripts/reset_check.sh "${reset_files[@]}"
check rules          env RULES_DB=$final/scatter_engine.odb $openroad scripts/check_rules.tcl
check clock          env CLOCK_DB=$final/scatter_engine.odb CLOCK_SPEF=$spef \
                         $openroad scripts/check_clock.tcl
check cells          env CELLS_DB=$final/scatter_engine.odb \
                         CELLS_FLOORPLAN_DB=$start/floorplan/scatter_engine.odb \
                         $openroad scripts/check_cells.tcl
check floorplan      env FLOORPLAN_CHAINS=required FLOORPLAN_DB=$start/place/scatter_engine.odb \
                         $openroad scripts/check_floorplan.tcl

echo "$failures of 6 own checks failed"
[ "$failures" -eq 0 ]
