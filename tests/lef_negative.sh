#!/usr/bin/env bash
# ============================================================================
# lef_negative.sh
# Reserved-track LEF check seen to fail on blocked tracks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BLOATED=${1:-build/views/work/dpll_array_bloated.lef}
HANDOFF=${2:-build/views/dpll_array.lef}
TRACKS=${3:-build/views/work/reserved_tracks.txt}
WORK=${4:-build/views/work/negative}
PLANTED_TRACK=100
PYTHON=${PYTHON:-python3}

mkdir -p "$WORK"
failed=0

for input in "$BLOATED" "$HANDOFF" "$TRACKS"; do
    if [ ! -s "$input" ]; then
        echo "lef_negative: input not found: $input"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# $1 case, $2 expected exit status, $3 line the report must hold, $4 LEF
expect() {
    local name=$1 status=$2 pattern=$3 lef=$4
    "$PYTHON" scripts/check_handoff_lef.py --tracks "$TRACKS" "$lef" >"$WORK/$name.log" 2>&1
    local found=$?
    local line
    line=$(grep -E "$pattern" "$WORK/$name.log" | head -1)
    if [ $found -eq "$status" ] && [ -n "$line" ]; then
        echo "ok: $name exits $found (${line#check_handoff_lef: })"
    else
        echo "FAILED: $name exits $found, expected $status with '$pattern', see $WORK/$name.log"
        failed=$((failed + 1))
    fi
}

# One minimum-width wire, 10 um long, on a reserved track of the hand-off LEF
read -r first pitch period < <(awk '$1 == "first" { f = $2 } $1 == "pitch" { p = $2 }
    $1 == "period" { n = $2 } END { print f, p, n }' "$TRACKS")
awk -v y="$(awk -v f="$first" -v p="$pitch" -v n="$period" -v k="$PLANTED_TRACK" \
        'BEGIN { printf "%.3f", f + k * n * p }')" '
    { print }
    /^ *OBS *$/ { obs = 1 }
    obs && /^ *LAYER Metal5/ && !done {
        printf "     RECT  100 %.3f 110 %.3f ;\n", y - 0.1, y + 0.1
        done = 1
    }' "$HANDOFF" >"$WORK/planted.lef"

# The hand-off LEF without its OBS section
awk '/^ *OBS *$/ { skip = 1 } !skip { print } skip && /^ *END *$/ { skip = 0 }' \
    "$HANDOFF" >"$WORK/no_obs.lef"

expect bloated 1 "overlaps [1-9]" "$BLOATED"
expect planted 1 "tracks blocked 1$" "$WORK/planted.lef"
expect no_obs 2 "has no OBS" "$WORK/no_obs.lef"
expect handoff 0 "overlaps 0, tracks blocked 0$" "$HANDOFF"

if [ $failed -ne 0 ]; then
    echo "lef_negative: $failed case(s) not as expected"
    exit 1
fi
echo "lef_negative: every case as expected"
