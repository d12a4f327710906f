#!/usr/bin/env bash
# =============================================================================
# bench_lanes.sh
# Testbench runs on the other lane setting
# =============================================================================
# Usage: scripts/bench_lanes.sh [LANES [PLUSARGS ...]]
# Builds the testbench in Verilator against a copy of the top whose LANES
# default is LANES (3 by default) and runs it once with PLUSARGS
# (+test=fence_rate by default). The sign-off bench keeps the top's own
# setting, because the design stands there once and unparameterized. Exit 0
# only when the run ends in BENCH PASS.
set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "BENCH LANES FAIL $*" >&2
    exit 2
}

lanes=${1:-3}
shift || true
plusargs=("$@")
(( ${#plusargs[@]} > 0 )) || plusargs=(+test=fence_rate)
[[ $lanes =~ ^[0-9]+$ ]] || fail "LANES must be a number, got $lanes"

# =============================================================================
# Inputs
# =============================================================================
for tool in verilator jq timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done

mapfile -t files < <(jq -r '.files[]' design.json) || fail "cannot read design.json"
top=$(jq -r '.top' design.json)
bench_top=$(jq -r '.bench.top' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)
[[ -n $top && -n $bench_top && ${#bench_files[@]} -gt 0 && -n $period ]] || fail "design.json lacks the top, bench or clocks"

work=build/bench_lanes/lanes_$lanes
rm -rf "$work"
mkdir -p "$work"

# Top with the lane setting as its default
top_copy=$work/$top.sv
replaced=0
for index in "${!files[@]}"; do
    if [[ $(basename "${files[$index]}") == "$top.sv" ]]; then
        sed -E "s/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+/\1$lanes/" "${files[$index]}" > "$top_copy"
        grep -qE "^\s*parameter\s+int\s+LANES\s*=\s*$lanes\b" "$top_copy" || fail "no LANES parameter in ${files[$index]}"
        files[$index]=$top_copy
        replaced=1
    fi
done
(( replaced )) || fail "design.json lists no $top.sv"

# The clock gate's kit cell and its latch primitive, taken from the kit's model
source flow/lib/platform.sh || fail "no ASAP7 platform"
kit_model=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -r $kit_model ]] || fail "cannot read $kit_model"
cells=$work/kit_cells.v
awk '/^primitive altos_latch /,/^endprimitive/' "$kit_model" > "$cells"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_model" >> "$cells"
grep -q "^module ICGx1_ASAP7_75t_R" "$cells" || fail "no ICGx1_ASAP7_75t_R in $kit_model"

shopt -s nullglob
models=(tb/models/*.sv)
(( ${#models[@]} > 0 )) || fail "no macro models in tb/models"

# =============================================================================
# Build and run
# =============================================================================
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 3 \
    --Mdir "$work/obj" --top-module "$bench_top" -o bench \
    "$cells" "${models[@]}" "${files[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1
status=$?
(( status == 0 )) || { tail -n 20 "$work/build.log"; fail "verilator stopped with status $status, log $work/build.log"; }

timeout 300 "$work/obj/bench" "${plusargs[@]}" +lanes="$lanes" +period_ns="$period" > "$work/run.log" 2>&1
status=$?
grep -E "^(BENCH|SUMMARY|NOTE .*fence rate|NOTE .*counter rate)" "$work/run.log"
(( status == 0 )) || fail "the run stopped with status $status, log $work/run.log"
# The simulator's own report follows the bench's last line
last=$(grep -vE '^(- |$)' "$work/run.log" | tail -n 1)
if grep -q "BENCH FAIL" "$work/run.log" || [[ $last != "BENCH PASS" ]]; then
    fail "LANES = $lanes, ${plusargs[*]}: the run did not pass, log $work/run.log"
fi
echo "BENCH LANES PASS LANES = $lanes, ${plusargs[*]}"
