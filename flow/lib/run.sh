#!/usr/bin/env bash
# =============================================================================
# run.sh
# Runs one tool step of a stage and keeps its log
# =============================================================================
# Usage: run.sh STAGE STEP COMMAND...
# The log goes to the stage folder as STEP.log. The step fails on the tool's
# exit code and on any error line in its log.
set -uo pipefail

stage=$1
step=$2
shift 2

out=${FLOW_BUILD:?}/$stage
mkdir -p "$out"
export FLOW_OUT=$out
log=$out/$step.log

start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if (( status == 0 )) && grep -qE '^(\[ERROR|Error:|ERROR:)' "$log"; then
    status=1
fi
if (( status != 0 )); then
    tail -n 40 "$log"
    echo "$stage/$step: failed after ${seconds} s, log $log" >&2
    exit 1
fi
echo "$stage/$step: done in ${seconds} s"
