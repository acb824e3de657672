#!/usr/bin/env bash
# ============================================================================
# clock_skew.sh
# Clock skew in every mode and corner
# ============================================================================
# Usage: scripts/clock_skew.sh DATABASE.odb [SPEF_DIR] [OUT_DIR]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: scripts/clock_skew.sh DATABASE.odb [SPEF_DIR] [OUT_DIR]}
spef_dir=${2:-$root/build/signoff/dpll_array/parasitics}
out=${3:-$root/build/skew}
sessions=2
threads=4
minutes=30

mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.log "$out"/*.rc "$out/summary.txt"

# signoff's names for the corners' SPEF files
declare -A spef_name=(
  [slow]=slow_1p08V_125C
  [fast]=fast_1p32V_m40C
  [typ]=typ_1p20V_25C
)

run_session() {
  local mode=$1 corner=$2 spef=$spef_dir/${spef_name[$2]}.spef
  local name=$mode.$corner
  # A SPEF older than the database belongs to another layout.
  if [ ! -f "$spef" ] || [ "$spef" -ot "$database" ]; then
    spef=""
  fi
  ODB=$database CORNER=$corner MODE=$mode SDC=$root/constraints/$mode.sdc SPEF=$spef REPORT=$out/$name.rpt \
    timeout $((minutes * 60)) openroad -no_init -exit -threads $threads "$root/scripts/clock_skew.tcl" \
    >"$out/$name.log" 2>&1
  echo $? >"$out/$name.rc"
}

# Sessions, two at a time
for mode in func shift; do
  for corner in slow fast typ; do
    while [ "$(jobs -rp | wc -l)" -ge $sessions ]; do
      wait -n
    done
    run_session $mode $corner &
  done
done
wait

# Summary
line_pattern='^(skew|sram_skew) [^ ]+ [a-z]+ [a-z]+ [0-9]+\.[0-9]{3} limit [0-9.]+ (PASS|FAIL) (estimate|extracted)$'
failures=0
{
  for mode in func shift; do
    for corner in slow fast typ; do
      name=$mode.$corner
      report=$out/$name.rpt
      status=$(cat "$out/$name.rc" 2>/dev/null || echo none)
      verdict=$(tail -n 1 "$report" 2>/dev/null)
      lines=$(grep -E '^(skew|sram_skew) ' "$report" 2>/dev/null)
      if [ "$status" = 0 ] && [ "$verdict" = "skew: PASS" ]; then
        session=PASS
      elif [ "$status" = 1 ] && [ "$verdict" = "skew: FAIL" ]; then
        session=FAIL
      else
        session="ERROR (exit $status, ${verdict:-no verdict}, see $out/$name.log)"
      fi
      if [ "$session" = PASS ] || [ "$session" = FAIL ]; then
        if [ -n "$(grep -v -E "$line_pattern" <<<"$lines")" ] \
          || ! grep -q -E '^skew clk ' <<<"$lines" || ! grep -q -E '^skew pclk ' <<<"$lines" \
          || ! grep -q -E '^sram_skew ' <<<"$lines"; then
          session="ERROR (unreadable summary in $report)"
        fi
      fi
      [ "$session" = PASS ] || failures=$((failures + 1))
      [ -n "$lines" ] && echo "$lines"
      echo "session $mode $corner $session"
    done
  done
  if [ $failures -eq 0 ]; then
    echo "skew: PASS"
  else
    echo "skew: FAIL ($failures of 6 sessions)"
  fi
} >"$out/summary.txt"

cat "$out/summary.txt"
[ $failures -eq 0 ]
