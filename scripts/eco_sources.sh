#!/usr/bin/env bash
# ============================================================================
# eco_sources.sh
# Patched copy of the RTL and testbench for release 1.1
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: eco_sources.sh OUT_DIR}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Patch a fresh copy, then update only the files whose content changed, so
# that the stage keys and dates of unchanged files stay as they were.
cp -r rtl tb "$scratch"/
for patch in eco/*.patch; do
    patch --quiet --forward --no-backup-if-mismatch -p1 -d "$scratch" < "$patch"
done
if find "$scratch" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco_sources: a patch did not apply cleanly"
    exit 1
fi

mkdir -p "$out"
rsync -rc --delete "$scratch"/rtl "$scratch"/tb "$out"/
echo "eco_sources: $(ls eco/*.patch | wc -l) patches applied in $out"
