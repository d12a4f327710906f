#!/usr/bin/env bash
# =============================================================================
# eco_design.sh
# Patched copy of the released design files
# =============================================================================
# Usage: eco_design.sh PATCH COPY
# The released files stay as they are, so that make still builds release
# 1.2. COPY gets rtl/, tb/, model/, tests/cases/ and design.json with PATCH
# applied, and signoff.json, the same manifest with every path under COPY,
# for the sign-off command, which reads paths from the repository root.
set -euo pipefail

patch_file=$1
copy=$2

[[ -f $patch_file ]] || { echo "eco_design.sh: no patch $patch_file" >&2; exit 1; }
find "$copy" -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} + 2>/dev/null || true
mkdir -p "$copy/tests"

git ls-files rtl tb model tests/cases design.json | while read -r file; do
    mkdir -p "$copy/$(dirname "$file")"
    cp "$file" "$copy/$file"
done

patch -p1 --batch --forward --no-backup-if-mismatch -d "$copy" < "$patch_file"

# Sign-off manifest
# The bench runs from the repository root, so each run is told where the
# copy's cases are
jq --arg root "$copy/" '
    .files          |= map($root + .)
  | .bench.files    |= map($root + .)
  | .bench.data     |= map($root + .)
  | .bench.plusargs |= map(. + " +cases=" + $root + "tests/cases")
  | .model           = $root + .model
' "$copy/design.json" > "$copy/signoff.json"

echo "eco_design.sh: $(git ls-files rtl tb model tests/cases design.json | wc -l) released files copied to $copy, $(grep -c '^+++ ' "$patch_file") patched"
