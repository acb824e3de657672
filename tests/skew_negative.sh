#!/usr/bin/env bash
# ============================================================================
# skew_negative.sh
# Clock skew script seen to fail on a planted late leaf
# ============================================================================
# Usage: tests/skew_negative.sh DATABASE.odb [WORK_DIR]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: tests/skew_negative.sh DATABASE.odb [WORK_DIR]}
work=${2:-$root/build/skew/negative}
corner=typ
mode=func
chain=10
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
  local name=$1 odb=$2 sdc=$3
  ODB=$odb CORNER=$corner MODE=$mode SDC=$sdc REPORT=$work/$name.rpt \
    timeout 1800 openroad -no_init -exit -threads 4 "$root/scripts/clock_skew.tcl" >"$work/$name.log" 2>&1
}

# ----------------------------------------------------------------------------
# Planted database
# ----------------------------------------------------------------------------

# A chain of buffers is put between one capture flop of the first SRAM and
# its leaf net, so that flop is clocked late while the SRAM clock is not.
cat >"$work/plant.tcl" <<'EOF'
read_db $env(SKEW_DB)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {![llength $srams]} { error "no SRAM in the database" }
lassign [lindex [lsort -index 0 $srams] 0] sram_name sram

# the flop on A_DOUT[0], through buffers
set net [[$sram findITerm {A_DOUT[0]}] getNet]
set flop ""
while {$flop eq "" && $net ne "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $sram} continue
    if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      set flop $inst
      break
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { set next [$out getNet] }
      }
    }
  }
  set net $next
}
if {$flop eq ""} { error "no flop captures $sram_name/A_DOUT\[0\]" }

# buffer chain ahead of its clock pin
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster sg13g2_buf_1]
set location [$flop getLocation]
for {set index 0} {$index < $env(SKEW_CHAIN)} {incr index} {
  set buffer [odb::dbInst_create $block $master skew_planted_buffer_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block skew_planted_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
$clock_pin connect $net
global_connect

# The database escapes the brackets of a flat name, the timer does not.
set channel [open $env(SKEW_PLANTED) w]
puts $channel [string map {\\ {}} "$sram_name [$flop getName]/CLK"]
close $channel
write_db $env(SKEW_OUT)
EOF

SKEW_DB=$database SKEW_OUT=$work/planted.odb SKEW_CHAIN=$chain SKEW_PLANTED=$work/planted.txt \
  openroad -no_init -exit "$work/plant.tcl" >"$work/plant.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$work/planted.txt" ]; then
  echo "FAILED: planting the buffer chain, see $work/plant.log"
  echo "0 passed, 1 failed"
  exit 1
fi
read -r sram flop <"$work/planted.txt"
echo "planted $chain buffers ahead of $flop, a capture flop of $sram"

# ----------------------------------------------------------------------------
# Clean and planted runs
# ----------------------------------------------------------------------------

measure clean "$database" "$root/constraints/$mode.sdc"
clean_status=$?
measure planted "$work/planted.odb" "$root/constraints/$mode.sdc"
planted_status=$?

sram_line() { grep -F "sram_skew $sram $mode $corner " "$work/$1.rpt" 2>/dev/null; }
clk_figure() { grep -E "^skew clk $mode $corner " "$work/$1.rpt" 2>/dev/null | cut -d' ' -f5; }

if [ $clean_status -le 1 ] && sram_line clean | grep -q " PASS "; then
  pass "clean database: $(sram_line clean)"
else
  miss "clean database gives no passing line for $sram (exit $clean_status), see $work/clean.log"
fi

if [ $planted_status -eq 1 ] && [ "$(tail -n 1 "$work/planted.rpt")" = "skew: FAIL" ]; then
  pass "planted database fails (exit 1)"
else
  miss "planted database: exit $planted_status, $(tail -n 1 "$work/planted.rpt" 2>/dev/null)"
fi

if sram_line planted | grep -q " FAIL " && grep -F "$sram " "$work/planted.rpt" | grep -q -F "$flop"; then
  pass "planted SRAM branch caught: $(sram_line planted)"
else
  miss "planted SRAM branch not caught, see $work/planted.rpt"
fi

clean_clk=$(clk_figure clean)
planted_clk=$(clk_figure planted)
if grep -E "^skew clk $mode $corner .* FAIL " "$work/planted.rpt" >/dev/null \
  && grep -E "^clk +late " "$work/planted.rpt" | grep -q -F "$flop /" \
  && awk -v a="${clean_clk:-x}" -v b="${planted_clk:-x}" 'BEGIN { exit !(a ~ /^[0-9.]+$/ && b > a) }'; then
  pass "planted leaf is the latest clk sink, skew $clean_clk -> $planted_clk ns"
else
  miss "planted leaf not seen in the clk skew (${clean_clk:-none} -> ${planted_clk:-none} ns), see $work/planted.rpt"
fi

# ----------------------------------------------------------------------------
# Inputs that must stop the script
# ----------------------------------------------------------------------------

measure missing "$work/no_such.odb" "$root/constraints/$mode.sdc"
status=$?
if [ $status -eq 2 ] && grep -q "^skew: ERROR no file" "$work/missing.rpt"; then
  pass "missing database stops the script"
else
  miss "missing database: exit $status"
fi

printf 'set_load 0.020 [all_outputs]\n' >"$work/no_clock.sdc"
measure no_clock "$database" "$work/no_clock.sdc"
status=$?
if [ $status -eq 2 ] && grep -q "^skew: ERROR .*creates no clock" "$work/no_clock.rpt"; then
  pass "constraints without a clock stop the script"
else
  miss "constraints without a clock: exit $status"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
