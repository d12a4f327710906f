#!/usr/bin/env bash
# =============================================================================
# cut_link.sh
# Scan flush on a netlist with one link open
# =============================================================================
# Usage: tests/scan/cut_link.sh [NETLIST [CHAIN_REPORT [FLOP_NUMBER]]]
# Copies the netlist (by default the one scripts/scan_flush.sh takes) with the
# scan input of the FLOP_NUMBER-th scan flop in file order left open (1000
# by default, or the next one not fed by a scan port), runs the flush on it
# and exits 0 only if exactly one chain misses.
set -uo pipefail

cd "$(dirname "$0")/../.."

netlist=${1:-build/scatter_engine/final/scatter_engine.v}
if [[ -z ${1:-} && ! -f $netlist ]]; then
    netlist=build/scan/stitched.v
fi
report=${2:-$(dirname "$netlist")/scan_chains.rpt}
number=${3:-1000}
[[ -r $netlist ]] || { echo "cut_link: cannot read $netlist" >&2; exit 2; }
[[ -r $report ]] || { echo "cut_link: cannot read $report" >&2; exit 2; }

mkdir -p build/scan
cut=build/scan/cut_link.v
awk -v number="$number" '
    /^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ / { flops++; name = $2 }
    flops >= number && !cut && /^ *\.SI\(/ && !/scan_in/ {
        sub(/\.SI\([^)]*\)/, ".SI()")
        cut = 1
        print "cut_link: scan input of " name " left open" > "/dev/stderr"
    }
    { print }
    END { if (!cut) { print "cut_link: no link cut" > "/dev/stderr"; exit 1 } }
' "$netlist" >"$cut" || exit 2

output=$(scripts/scan_flush.sh "$cut" "$report")
status=$?
echo "$output"
misses=$(grep -cE '^chain .* MISS' <<<"$output")
case $status in
    1) if (( misses == 1 )); then
           echo "cut_link: the flush missed on the cut chain as it must"
           exit 0
       fi
       echo "cut_link: the flush missed on $misses chains, not one" >&2
       exit 1 ;;
    0) echo "cut_link: the flush passed a netlist with a link cut" >&2; exit 1 ;;
    *) echo "cut_link: the flush could not run (status $status)" >&2; exit 2 ;;
esac
