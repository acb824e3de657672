#!/usr/bin/env bash
# ============================================================================
# reset_timing_negative.sh
# Reset timing script seen to fail on bad inputs
# ============================================================================
# Usage: tests/reset_timing_negative.sh DATABASE.odb [WORK_DIR]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: tests/reset_timing_negative.sh DATABASE.odb [WORK_DIR]}
work=${2:-$root/build/reset-timing-negative}
mkdir -p "$work"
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

measure() {
  local name=$1 odb=$2 margin=$3
  ODB=$odb CORNER=fast SDC=$root/constraints/func.sdc MARGIN=$margin REPORT=$work/$name.rpt \
    timeout 1800 openroad -no_init -exit -threads 4 "$root/scripts/reset_timing.tcl" >"$work/$name.log" 2>&1
}

# A hold margin of 50 ns, which no path of a 8.7 ns cycle meets, must fail
# every group with exit 1.
measure margin "$database" 50
status=$?
groups=$(grep -c '^reset_hold fast ' "$work/margin.rpt" 2>/dev/null)
fails=$(grep -c '^reset_hold fast .* FAIL setup ' "$work/margin.rpt" 2>/dev/null)
if [ $status -eq 1 ] && [ "${groups:-0}" -gt 1 ] && [ "$fails" = "$groups" ] \
  && grep -q '^reset_timing: FAIL' "$work/margin.rpt"; then
  pass "50 ns margin fails $fails of $groups groups"
else
  miss "50 ns margin: exit $status, ${fails:-0} of ${groups:-0} groups failed, see $work/margin.log"
fi

# An SRAM enable tied high no longer follows the reset
cat >"$work/plant.tcl" <<'PLANT'
read_db $env(RESET_DB)
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set sram $inst
    break
  }
}
if {$sram eq ""} { error "no SRAM in the database" }
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] reset_planted_tie]
$tie setLocation {*}[$sram getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block reset_planted_enable]
set enable [$sram findITerm A_MEN]
$enable disconnect
$enable connect $net
[$tie findITerm L_HI] connect $net
puts [string map {\\ {}} [$sram getName]]
write_db $env(RESET_OUT)
PLANT
RESET_DB=$database RESET_OUT=$work/planted.odb openroad -no_init -exit "$work/plant.tcl" >"$work/plant.log" 2>&1
planted=$(grep -m1 -E '^engine' "$work/plant.log")
measure planted "$work/planted.odb" 0
status=$?
if [ $status -eq 1 ] && [ -n "$planted" ] \
  && grep -q -F "reset_enable fast $planted/A_MEN 1 FAIL" "$work/planted.rpt"; then
  pass "enable tied high caught: $planted"
else
  miss "enable tied high: exit $status, ${planted:-no SRAM planted}, see $work/planted.log"
fi

measure missing "$work/no_such.odb" 0
status=$?
if [ $status -eq 2 ] && grep -q '^reset_timing: ERROR no file' "$work/missing.rpt"; then
  pass "missing database stops the script"
else
  miss "missing database: exit $status"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
