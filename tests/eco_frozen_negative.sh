#!/usr/bin/env bash
# ============================================================================
# eco_frozen_negative.sh
# Frozen-exception check seen to pass and to fail
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

CASE=tests/cases/eco_frozen
WORK=${1:-build/eco-frozen-negative}
mkdir -p "$WORK"

# a file written from the lists passes
python3 scripts/eco_frozen.py "$CASE" "$WORK/frozen.toml" > /dev/null || exit 1
python3 scripts/eco_frozen.py --check "$CASE" "$WORK/frozen.toml" > /dev/null || {
    echo "eco_frozen_negative: the check fails on the file it wrote"; exit 1; }

# a file that lost one removed cell must fail
grep -v '"_51752_"' "$WORK/frozen.toml" > "$WORK/stale.toml"
if python3 scripts/eco_frozen.py --check "$CASE" "$WORK/stale.toml" > "$WORK/stale.log" 2>&1; then
    echo "eco_frozen_negative: a stale exception list passed the check"
    exit 1
fi

# a missing list must fail
mkdir -p "$WORK/empty"
if python3 scripts/eco_frozen.py --check "$WORK/empty" "$WORK/frozen.toml" > "$WORK/missing.log" 2>&1; then
    echo "eco_frozen_negative: missing cell lists passed the check"
    exit 1
fi
echo "eco_frozen_negative: the exception check passes its own file and fails a stale one and missing lists"
