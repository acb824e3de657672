#!/usr/bin/env bash
# ============================================================================
# trunk_spacing_negative.sh
# Trunk spacing reopen seen to catch planted close and off-layer trunks
# ============================================================================
# Usage: tests/trunk_spacing_negative.sh DATABASE.odb [WORK_DIR]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: tests/trunk_spacing_negative.sh DATABASE.odb [WORK_DIR]}
work=${2:-$root/build/trunk-spacing-negative}
mkdir -p "$work"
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

reopen() {
  tool "$1" "$root/flow/trunk_spacing.py" "$2" "$3"
}

# A database written again unchanged keeps its checksum, so the time of
# the last change is compared as well.
digest() {
  echo "$(md5sum <"$1" | cut -d' ' -f1) $(stat -c %y "$1")"
}

words() {
  tr '\n' ' ' <"$1" 2>/dev/null | sed 's/ $//'
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Every trunk gets a 1 um Metal4 stub clear of all other shapes, since the
# report stops on a trunk without wires. The planted copy also holds two
# trunks 0.33 um apart on Metal4, a trunk 0.33 um from a signal wire, one
# 0.33 um from a supply pad, one 0.33 um above a reserved Metal5 track and
# one whose only wire is a Metal2 stub outside its cells.
for mode in clean planted unguided; do
  rm -f "$work/$mode.odb" "$work/$mode.txt"
  if ! tool "$mode.plant" "$root/tests/trunk_spacing_negative.py" plant "$mode" "$database" \
    "$work/$mode.odb" "$work/$mode.txt"; then
    echo "FAILED: planting the $mode copy, see $work/$mode.plant.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
grep -E '^(trunk_pair|supply_pair|reserved_pair|off_layer) ' "$work/planted.txt" | cut -d' ' -f2 | sort >"$work/expected.txt"
beside_signal=$(grep '^signal_pair ' "$work/planted.txt" | cut -d' ' -f2)
signal=$(grep '^signal ' "$work/planted.txt" | cut -d' ' -f2)
off_layer=$(grep '^off_layer ' "$work/planted.txt" | cut -d' ' -f2)
cp "$work/planted.odb" "$work/signals.odb"
if [ "$(wc -l <"$work/expected.txt")" -ne 5 ] || [ -z "$beside_signal" ] || [ -z "$signal" ] || [ -z "$off_layer" ]; then
  echo "FAILED: the planted list $work/planted.txt is incomplete"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Clean copy
# ----------------------------------------------------------------------------

: >"$work/clean.markers"
before=$(digest "$work/clean.odb")
reopen clean "$work/clean.odb" "$work/clean.markers"
status=$?
if [ $status -eq 0 ] && [ -f "$work/clean.markers" ] && [ ! -s "$work/clean.markers" ]; then
  pass "clean copy gives exit 0 and lists no trunk"
else
  miss "clean copy: exit $status, $(wc -l <"$work/clean.markers" 2>/dev/null) trunks listed, see $work/clean.log"
fi
if [ "$(digest "$work/clean.odb")" = "$before" ]; then
  pass "clean copy is not written"
else
  miss "clean copy was written, see $work/clean.log"
fi

# ----------------------------------------------------------------------------
# Planted copy
# ----------------------------------------------------------------------------

: >"$work/planted.markers"
reopen planted "$work/planted.odb" "$work/planted.markers"
status=$?
if [ $status -eq 0 ]; then
  pass "planted copy gives exit 0 ($(grep -E '^trunk_spacing: [0-9]' "$work/planted.log"))"
else
  miss "planted copy: exit $status, see $work/planted.log"
fi

if sort "$work/planted.markers" | cmp -s - "$work/expected.txt"; then
  pass "markers list exactly the trunk pair, the trunks beside the supply pad and the reserved track and the trunk on Metal2: $(words "$work/expected.txt")"
else
  miss "markers list $(words "$work/planted.markers"), expected $(words "$work/expected.txt")"
fi

if ! grep -q -x -F "$beside_signal" "$work/planted.markers"; then
  pass "trunk $beside_signal beside the signal wire is not listed"
else
  miss "trunk $beside_signal beside the signal wire is listed"
fi

if tool planted.open "$root/tests/trunk_spacing_negative.py" open "$work/planted.odb" "$work/planted.open" \
  && cmp -s "$work/planted.open" "$work/expected.txt"; then
  pass "exactly the listed trunks lost their wires"
else
  miss "trunks without wires: $(words "$work/planted.open" | cut -c1-200), see $work/planted.open.log"
fi

if grep -q "off the trunk layers: $off_layer Metal2 " "$work/planted.log"; then
  pass "trunk $off_layer is listed for its Metal2 shape"
else
  miss "trunk $off_layer: no off-layer line in $work/planted.log"
fi

# ----------------------------------------------------------------------------
# Planted copy with the signal list (the check after the antenna rounds)
# ----------------------------------------------------------------------------

: >"$work/signals.markers"
: >"$work/signals.signals"
tool signals "$root/flow/trunk_spacing.py" "$work/signals.odb" "$work/signals.markers" "$work/signals.signals"
status=$?
if [ $status -eq 0 ] && sort "$work/signals.markers" | cmp -s - "$work/expected.txt"; then
  pass "with a signal list: exit 0 and the same trunks listed"
else
  miss "with a signal list: exit $status, markers $(words "$work/signals.markers"), see $work/signals.log"
fi
tool signals.wired "$root/tests/trunk_spacing_negative.py" wired "$work/signals.odb" "$signal"
if [ "$(words "$work/signals.signals")" = "$signal" ] && grep -q -x open "$work/signals.wired.log"; then
  pass "signal net $signal beside trunk $beside_signal is listed and lost its wire"
else
  miss "signal list $(words "$work/signals.signals"), expected $signal, see $work/signals.wired.log"
fi

# ----------------------------------------------------------------------------
# Inputs that must stop the script
# ----------------------------------------------------------------------------

rm -f "$work/no_such.markers"
before=$(digest "$work/clean.odb")
reopen missing "$work/clean.odb" "$work/no_such.markers"
status=$?
if [ $status -eq 1 ] && grep -q "no marker list" "$work/missing.log" && [ "$(digest "$work/clean.odb")" = "$before" ]; then
  pass "missing marker list gives exit 1"
else
  miss "missing marker list: exit $status, see $work/missing.log"
fi

: >"$work/unguided.markers"
before=$(digest "$work/unguided.odb")
reopen unguided "$work/unguided.odb" "$work/unguided.markers"
status=$?
if [ $status -eq 1 ] && grep -q "has no guides" "$work/unguided.log" && [ "$(digest "$work/unguided.odb")" = "$before" ]; then
  pass "trunk to reopen without guides gives exit 1, database not written"
else
  miss "trunk to reopen without guides: exit $status, see $work/unguided.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
