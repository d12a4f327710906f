#!/usr/bin/env bash
# =============================================================================
# drop_reset.sh
# Reset check on RTL with one reset removed
# =============================================================================
# Copies rtl/counter_unit.sv with the reset of the counter event skid
# register's count removed, runs scripts/reset_check.sh on it and exits 0
# only if the check misses.
set -uo pipefail

cd "$(dirname "$0")/../.."

work=build/scan/reset_bad
mkdir -p "$work"
patched=$work/counter_unit.sv

grep -v "^      event_count <= 2'd0;$" rtl/counter_unit.sv >"$patched"
removed=$(( $(wc -l <rtl/counter_unit.sv) - $(wc -l <"$patched") ))
if (( removed != 1 )); then
    echo "drop_reset: expected to remove one line from rtl/counter_unit.sv, removed $removed" >&2
    exit 2
fi
diff rtl/counter_unit.sv "$patched"

scripts/reset_check.sh "$patched"
status=$?
case $status in
    1) echo "drop_reset: the reset check missed as it must"; exit 0 ;;
    0) echo "drop_reset: the reset check passed RTL with a reset removed" >&2; exit 1 ;;
    *) echo "drop_reset: the reset check could not run (status $status)" >&2; exit 2 ;;
esac
