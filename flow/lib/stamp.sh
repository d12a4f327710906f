#!/usr/bin/env bash
# =============================================================================
# stamp.sh
# Content hash of a stage's inputs, rewritten only on change
# =============================================================================
# Usage: stamp.sh STAMP_FILE [NAME=VALUE ...] FILE ...
# Settings given as NAME=VALUE enter the hash as text. The stamp keeps its date
# while the hash stands, so make reruns a stage only when an input's content
# changes, never for a touched file.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

fresh=$(mktemp "${stamp}.XXXXXX")
trap 'rm -f "$fresh"' EXIT

for input in "$@"; do
    if [[ $input == *=* && ! -e $input ]]; then
        printf 'setting  %s\n' "$input" >>"$fresh"
    elif [[ -f $input ]]; then
        sha256sum "$input" >>"$fresh"
    else
        echo "stamp.sh: missing input $input" >&2
        exit 1
    fi
done

if [[ -f $stamp ]] && cmp -s "$fresh" "$stamp"; then
    exit 0
fi
mv "$fresh" "$stamp"
trap - EXIT
echo "stamp: $(basename "$(dirname "$stamp")") inputs changed"
