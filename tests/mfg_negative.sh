#!/usr/bin/env bash
# ============================================================================
# mfg_negative.sh
# Shows the grid and manufacturability checks failing on planted breaks
# ============================================================================
# Usage: tests/mfg_negative.sh DATABASE.odb [WORK_DIR]

set -u
db=${1:?usage: tests/mfg_negative.sh DATABASE.odb [WORK_DIR]}
work=${2:-build/mfg-negative}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
failures=0

expect_fail() {
  local name=$1 pattern=$2 report=$3
  shift 3
  "$@" >"$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -E "$pattern" "$report"; then
    echo "ok: $name fails as it must ($(grep -E "$pattern" "$report" | head -1 | xargs))"
  else
    echo "FAILED: $name was not caught (exit $status), see $work/$name.log"
    failures=$((failures + 1))
  fi
}

for plant in reserved padding grid; do
  MFG_DB=$db MFG_OUT=$work/$plant.odb MFG_PLANT=$plant \
    openroad -no_init -exit "$root/tests/mfg_negative.tcl" >"$work/$plant.plant.log" 2>&1 || {
    echo "FAILED: planting $plant, see $work/$plant.plant.log"
    failures=$((failures + 1))
    continue
  }
done

expect_fail reserved "^MFG FAIL .*c=[1-9]" "$work/reserved.rpt" \
  openroad -python -exit "$root/scripts/mfg_report.py" "$work/reserved.odb" "$work/reserved.rpt"
expect_fail padding "^MFG FAIL .*b=[1-9]" "$work/padding.rpt" \
  openroad -python -exit "$root/scripts/mfg_report.py" "$work/padding.odb" "$work/padding.rpt"
expect_fail grid "metal5_too_wide +[1-9]" "$work/grid.rpt" \
  openroad -python -exit "$root/scripts/check_grid.py" "$work/grid.odb" "$work/grid.rpt"
expect_fail grid_metal4 "metal4_outside_strap +[1-9]" "$work/grid.rpt" \
  openroad -python -exit "$root/scripts/check_grid.py" "$work/grid.odb" "$work/grid.rpt"

python3 "$root/tests/cases/gen_grid_current.py"
expect_fail current_over "CURRENT FAIL 1 " "$work/current_over.rpt" \
  python3 "$root/scripts/grid_current.py" --report "$work/current_over.rpt" "$root/tests/cases/grid_current_over.csv"
python3 "$root/scripts/grid_current.py" "$root/tests/cases/grid_current_garbled.csv" >"$work/garbled.log" 2>&1
[ $? -eq 2 ] && echo "ok: garbled current file fails" || { echo "FAILED: garbled current file"; failures=$((failures + 1)); }
python3 "$root/scripts/grid_current.py" "$work/no_such.current.csv" >"$work/missing.log" 2>&1
[ $? -eq 2 ] && echo "ok: missing current file fails" || { echo "FAILED: missing current file"; failures=$((failures + 1)); }
python3 "$root/scripts/grid_current.py" "$root/tests/cases/grid_current_within.csv" >"$work/within.log" 2>&1
[ $? -eq 0 ] && echo "ok: current file within the limits passes" || { echo "FAILED: current file within the limits"; failures=$((failures + 1)); }

echo "$((8 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
