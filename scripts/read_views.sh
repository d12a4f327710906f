#!/usr/bin/env bash
# =============================================================================
# read_views.sh
# Hand-off views read once as chip integration would
# =============================================================================
# Usage: scripts/read_views.sh
# VIEWS_DIR names the views folder (build/scatter_engine/views), VIEWS_GDS
# the GDS (build/scatter_engine/final/scatter_engine.gds) and VIEWS_OUT the
# folder for the logs and read_views.rpt (build/scatter_engine/read_views),
# each relative to the repository's root.
# Every step that cannot run prints a FAIL line, and the exit status is then
# nonzero. The three timing sessions of the block run side by side, one
# thread each.
set -uo pipefail

cd "$(dirname "$0")/.."

design=scatter_engine
views=${VIEWS_DIR:-build/$design/views}
gds=${VIEWS_GDS:-build/$design/final/$design.gds}
out=${VIEWS_OUT:-build/$design/read_views}
python=${PYTHON_EXE:-python3}
corners=(SS TT FF)

mkdir -p "$out" || { echo "FAIL  cannot make $out"; exit 2; }
rm -f "$out"/*.log "$out"/*.txt "$out"/top_*.v "$out"/read_views.rpt
report=$out/read_views.rpt

failures=0
results=()
fail() {
    results+=("FAIL  $1")
    failures=$((failures + 1))
}
pass() {
    results+=("PASS  $1")
}

# A tool step passes on a zero exit, no error line in its log and every
# file that it must write
run_step() {
    local name=$1 log=$2
    shift 2
    local expected=()
    while [[ $1 != -- ]]; do
        expected+=("$1")
        shift
    done
    shift
    "$@" > "$log" 2>&1
    local status=$?
    if (( status == 0 )) && grep -qE '^(\[ERROR|Error[ :0-9]|ERROR:)' "$log"; then
        status=1
    fi
    local file
    for file in "${expected[@]}"; do
        [[ -s $file ]] || status=1
    done
    if (( status == 0 )); then
        pass "$name"
    else
        fail "$name (log $log)"
    fi
    return $status
}

# =============================================================================
# Inputs
# =============================================================================
if ! source flow/lib/platform.sh; then
    echo "FAIL  no ASAP7 platform"
    exit 2
fi
for tool in openroad sta "$python"; do
    command -v "$tool" > /dev/null || { echo "FAIL  $tool not found"; exit 2; }
done

missing=0
for file in "$views/$design.lef" "$views/$design.v" "$views/$design.spef" \
            "$views/${design}_SS.lib" "$views/${design}_TT.lib" "$views/${design}_FF.lib" \
            "$views/${design}_SS_early.lib" "$views/${design}_TT_early.lib" "$views/${design}_FF_early.lib" \
            "$views/$design.scan" "$gds"; do
    if [[ ! -r $file ]]; then
        echo "FAIL  cannot read $file"
        missing=$((missing + 1))
    fi
done
(( missing == 0 )) || exit 2

openroad="openroad -no_init -no_splash -threads 1 -exit"
sta="sta -no_init -no_splash -threads 1 -exit"
export VIEWS_DIR=$views VIEWS_OUT=$out

# =============================================================================
# Abstract
# =============================================================================
width=""
height=""
if run_step "LEF read with the technology LEF" "$out/lef.log" -- \
        $openroad scripts/read_views_lef.tcl; then
    read -r width height < <(awk '/^size/ {print $2, $4}' "$out/lef.log")
fi

# =============================================================================
# GDS
# =============================================================================
if [[ -z $width ]]; then
    fail "GDS read (no LEF size to compare with)"
else
    run_step "GDS read in KLayout" "$out/gds.log" -- \
        "$python" scripts/read_views.py gds "$gds" "$PLATFORM_DIR/KLayout/asap7.lyp" "$width" "$height"
fi

# =============================================================================
# Timing
# =============================================================================
pids=()
for corner in "${corners[@]}"; do
    VIEWS_CORNER=$corner $sta scripts/read_views_block.tcl > "$out/block_$corner.log" 2>&1 &
    pids+=($!)
done
for index in "${!corners[@]}"; do
    corner=${corners[$index]}
    wait "${pids[$index]}"
    status=$?
    log=$out/block_$corner.log
    if (( status == 0 )) && ! grep -qE '^(\[ERROR|Error[ :0-9]|ERROR:)' "$log" && [[ -s $out/block_$corner.txt ]]; then
        pass "Netlist and SPEF $corner with the functional constraints"
    else
        fail "Netlist and SPEF $corner with the functional constraints (log $log)"
    fi
done

# The model's top clocks its outside registers at the early and late arrival
# of the block's reference register, so that both sessions count the port
# budgets from one point
for corner in "${corners[@]}"; do
    arrival=$(awk '/^reference/ {printf "%s {%s %s} ", $2, $4, $6}' "$out/block_$corner.log" 2>/dev/null)
    if [[ $(wc -w <<< "$arrival") -ne 6 ]]; then
        fail "Liberty $corner under a one-instance top (no reference arrivals in $out/block_$corner.log)"
        continue
    fi
    VIEWS_CORNER=$corner VIEWS_ARRIVAL=$arrival run_step "Liberty $corner under a one-instance top" \
        "$out/liberty_$corner.log" "$out/liberty_$corner.txt" -- $sta scripts/read_views_liberty.tcl
done

run_step "Comparison of the model with the block" "$out/compare.log" -- \
    "$python" scripts/read_views.py compare "$out" "${corners[@]}"

run_step "Drivers without parasitics and cells without timing" "$out/unannotated.log" -- \
    "$python" scripts/read_views.py unannotated "$out" "${corners[@]}"

# =============================================================================
# Scan chains
# =============================================================================
run_step "Scan chains of the netlist against the scan view" "$out/scan.log" -- \
    "$python" scripts/read_views_scan.py "$views/$design.v" "$views/$design.scan" doc/integration.rst
run_step "Scan view check failing on two swapped flops" "$out/scan_swap.log" -- \
    "$python" scripts/read_views_scan.py --swap-test "$views/$design.v" "$views/$design.scan"

# =============================================================================
# Report
# =============================================================================
{
    echo "Generated by scripts/read_views.sh"
    echo
    echo "Views  $views"
    echo "GDS    $gds"
    if [[ -r $views/inputs.sha ]]; then
        awk '$2 ~ /final\/.*\.odb$/ {print "Views written from the database with SHA-256 " $1}' "$views/inputs.sha"
        if grep -q "^$(sha256sum constraints/func.sdc | cut -d' ' -f1)  constraints/func.sdc$" "$views/inputs.sha"; then
            echo "constraints/func.sdc is the file that the views were written with"
        else
            echo "NOTE  constraints/func.sdc differs from the file that the views were written with"
        fi
    else
        echo "NOTE  no inputs.sha beside the views, so their database and constraints are not known"
    fi
    echo "The views' own SDC is not read, because the block's sessions read constraints/func.sdc."
    echo
    echo "Abstract (OpenROAD, with the kit's technology LEF)"
    grep -vE '^\[(INFO|WARNING)' "$out/lef.log" 2>/dev/null | sed 's/^/  /'
    echo
    echo "GDS (KLayout)"
    sed 's/^/  /' "$out/gds.log" 2>/dev/null
    echo
    echo "Timing model at each corner (OpenSTA, one session a corner)"
    for corner in "${corners[@]}"; do
        echo "  $corner"
        grep -E '^(tree|signal|supply)|^Warning: There (is|are)' "$out/liberty_$corner.log" 2>/dev/null | sed 's/^/    /'
    done
    echo
    echo "Block at each corner (OpenSTA, netlist, SPEF, kit Liberty and the memories' typical view)"
    for corner in "${corners[@]}"; do
        echo "  $corner"
        grep -E '^mean arrival|^reference|^Warning: There (is|are)' "$out/block_$corner.log" 2>/dev/null \
            | sed 's/^/    /'
    done
    echo
    cat "$out/compare.log" 2>/dev/null
    echo
    cat "$out/unannotated.log" 2>/dev/null
    echo
    echo "Scan chains (netlist against the scan view and the integration notes)"
    sed 's/^/  /' "$out/scan.log" 2>/dev/null
    sed 's/^/  /' "$out/scan_swap.log" 2>/dev/null
    echo
    echo "Notes"
    echo "  diff is the model's slack less the block's own, so a positive figure means that the model is optimistic."
    echo "  The comparison fails where the model is optimistic by more than 5 ps."
    echo "  Under the top, the late model times setup and the early model hold, with no derate on the block's cell and"
    echo "  the top's own 5% derates elsewhere. The registers outside are clocked as the block's reference register,"
    echo "  at the early and late arrivals listed above, which the block's own port budgets count from."
    echo "  Timing through the memories rests on their typical-only view, derated by 10%, and is an estimate."
    echo "  The block's own figures use the views' OpenRCX parasitics, not the sign-off extraction."
    echo "  The resets and the supply pins are not timed."
    echo
    printf '%s\n' "${results[@]}"
    echo "$failures steps failed"
} > "$report"

printf '%s\n' "${results[@]}"
echo "report $report"
(( failures == 0 ))
