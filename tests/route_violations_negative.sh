#!/usr/bin/env bash
# ============================================================================
# route_violations_negative.sh
# Router-violation check of the ECO route seen to pass and to fail
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

CASE=tests/cases/route_violations
WORK=${1:-build/route-violations-negative}
mkdir -p "$WORK"
check="python3 scripts/route_violations.py"

# an empty report passes and names no net
$check "$CASE/clean.rpt" --check --nets "$WORK/clean.txt" > "$WORK/clean.log" 2>&1 || {
    echo "route_violations_negative: a clean report failed the check"; exit 1; }
[ ! -s "$WORK/clean.txt" ] || { echo "route_violations_negative: a clean report named nets"; exit 1; }

# the report of R18d's first repair round fails and names its two nets,
# spelt as the database spells them
if $check "$CASE/two_shorts.rpt" --check --nets "$WORK/two.txt" > "$WORK/two.log" 2>&1; then
    echo "route_violations_negative: a report with two shorts passed the check"; exit 1
fi
printf 'net20965\nengine\\[0\\].ref_clear\\[9\\]\n' | cmp -s - "$WORK/two.txt" || {
    echo "route_violations_negative: the nets of the two shorts were not listed as expected"; exit 1; }

# a line that the parser does not know fails, with or without --check
if $check "$CASE/garbled.rpt" > "$WORK/garbled.log" 2>&1; then
    echo "route_violations_negative: a garbled report was read"; exit 1
fi

# a missing report fails
if $check "$WORK/missing.rpt" > "$WORK/missing.log" 2>&1; then
    echo "route_violations_negative: a missing report passed"; exit 1
fi
echo "route_violations_negative: the check passes a clean report and fails two shorts, a garbled and a missing report"
