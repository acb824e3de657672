#!/usr/bin/env bash
# ============================================================================
# trunk_gate.sh
# The flow's detailed route leaves no trunk off Metal4/Metal5 after its
# antenna rounds
# ============================================================================
# Usage: tests/trunk_gate.sh DATABASE.odb [WORK_DIR]
#
# Runs the ECO round's detailed route of flow/flow.mk (eco-route, the same
# recipe as the route stage's) on a copy of a clock-tree database whose
# trunks carry short Metal4 stubs. The router's sessions are stood in for by
# tests/trunk_gate_stub.py: the first antenna round draws one trunk again as
# a Metal2 stub, as a session that routes a trunk with the other nets did in
# R28, and later rounds find no violation. flow/trunk_spacing.py runs as it
# is. The route must end with no trunk shape off Metal4/Metal5 or below
# double spacing, with a trunk check after the last session that routes. A
# second run, whose trunk passes draw every trunk they route on Metal2, must
# fail.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: tests/trunk_gate.sh DATABASE.odb [WORK_DIR]}
work=${2:-$root/build/trunk-gate}
mkdir -p "$work"
work=$(cd "$work" && pwd)
if [ ! -f "$database" ]; then
  echo "FAILED: no database $database"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=0
failed=0

pass() {
  echo "ok: $1"
  passed=$((passed + 1))
}

miss() {
  echo "FAILED: $1"
  failed=$((failed + 1))
}

tool() {
  local log=$1
  shift
  timeout 600 openroad -threads 1 -python -exit "$@" >"$work/$log.log" 2>&1
}

stub="openroad -threads 1 -python -exit $root/tests/trunk_gate_stub.py"

# $1: case name; the rest: extra make variables or environment
route() {
  local name=$1
  shift
  local results=$work/$name/results
  rm -rf "${work:?}/$name"
  mkdir -p "$results"
  cp "$work/clean.odb" "$results/in.odb"
  (cd "$root" && env STUB_CALLS="$work/$name/calls.txt" RESULTS_DIR="$results" "$@" \
    timeout 1200 make --no-print-directory -f flow/flow.mk eco-route \
    BUILD="$work/$name/build" FLOW_RESULTS="$results" \
    ECO_ROUTE_IN=in.odb ECO_ROUTE_OUT=out.odb \
    ROUTE_RUN="$stub route" REOPEN_RUN="$stub reopen" TRUNK_GUARD="$stub guard") \
    >"$work/$name/make.log" 2>&1
}

# trunk_spacing.py on a copy with an empty list: every trunk shape that
# count (a) of scripts/mfg_report.py would give is listed
measure() {
  local name=$1
  cp "$work/$name/results/out.odb" "$work/$name/measure.odb"
  : >"$work/$name/measure.markers"
  tool "$name/measure" "$root/flow/trunk_spacing.py" "$work/$name/measure.odb" "$work/$name/measure.markers"
}

# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------

rm -f "$work/clean.odb"
if ! tool plant "$root/tests/trunk_spacing_negative.py" plant clean "$database" "$work/clean.odb" "$work/clean.txt"; then
  echo "FAILED: planting the trunk stubs, see $work/plant.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# A trunk drawn on Metal2 in the first antenna round
# ----------------------------------------------------------------------------

route gate
status=$?
calls=$work/gate/calls.txt
if [ $status -eq 0 ]; then
  pass "detailed route ends with exit 0"
else
  miss "detailed route: exit $status, see $work/gate/make.log"
fi

if [ -s "$work/gate/results/out.odb" ] && measure gate && [ ! -s "$work/gate/measure.markers" ] \
  && grep -q "^trunk_spacing: 0 trunk shapes off Metal4/Metal5 on 0 trunks, 0 trunk shapes below double spacing" \
    "$work/gate/measure.log"; then
  pass "no trunk shape off Metal4/Metal5 or below double spacing in the result"
else
  miss "result: $(grep '^trunk_spacing: [0-9]' "$work/gate/measure.log" 2>/dev/null), listed $(tr '\n' ' ' <"$work/gate/measure.markers" 2>/dev/null), see $work/gate/measure.log"
fi

# the last session that routes comes before a trunk check that found nothing
last_route=$(grep -n -E '^(trunks|trunk_repair|route|antenna) ' "$calls" 2>/dev/null | tail -n 1 | cut -d: -f1)
last_check=$(grep -n '^reopen ' "$calls" 2>/dev/null | tail -n 1 | cut -d: -f1)
if [ -n "$last_route" ] && [ -n "$last_check" ] && [ "$last_check" -gt "$last_route" ]; then
  pass "a trunk check follows the last session that routes (call $last_check after $last_route)"
else
  miss "no trunk check after the last session that routes, calls in $calls"
fi

if grep -q "off the trunk layers:" "$work/gate/make.log" && grep -q -E '^trunks .*reopen' "$calls"; then
  pass "the check found the Metal2 trunk and the trunk passes routed it again"
else
  miss "the Metal2 trunk was not found and routed again, see $work/gate/make.log"
fi

# ----------------------------------------------------------------------------
# Trunk passes that cannot route the trunk on Metal4/Metal5
# ----------------------------------------------------------------------------

route stubborn STUB_STUBBORN=1
status=$?
if [ $status -ne 0 ] && grep -q "nets still to route again after" "$work/stubborn/make.log" \
  && ! grep -q -E '^finish ' "$work/stubborn/calls.txt"; then
  pass "a trunk left on Metal2 fails the route before its finish (exit $status)"
else
  miss "stubborn trunk passes: exit $status, see $work/stubborn/make.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
