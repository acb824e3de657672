#!/usr/bin/env bash
# ============================================================================
# handshake_ratio.sh
# Handshake recovery after a core reset against clock ratio
# ============================================================================
# Usage: tests/handshake_ratio.sh [WORK_DIR]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/handshake-ratio}
mkdir -p "$work"

# Core periods in ns against the 20 ns pclk. The first is the specified
# clock and must never hang; the last is far outside the specification and
# must hang at some release phase, which shows that the bench sees a hang.
periods="8.695 12 14 16 18 20 24 30"
spec=8.695
outside=30

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module handshake_tb \
  -o handshake --Mdir "$work/obj" \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/apb_slave.sv" \
  "$root/rtl/apb_bridge.sv" "$root/tests/handshake/handshake_tb.sv" >"$work/build.log" 2>&1 || {
  echo "FAILED: the bench did not build, see $work/build.log"
  exit 1
}

# Release of rst_n over five pclk periods in 0.9 ns steps, at four
# starting phases of clk against pclk
rm -f "$work/hung.txt"
printf "%-10s %-8s %-8s\n" "clk (ns)" "phases" "hung"
failures=0
for period in $periods; do
  runs=0
  hung=0
  for quarter in 0 1 2 3; do
    start=$(awk -v period="$period" -v quarter="$quarter" 'BEGIN { print period * quarter / 4 }')
    for release in $(seq 200 0.9 300); do
      line=$("$work/obj/handshake" +clk_ns="$period" +clk_start_ns="$start" +release_ns="$release" | grep "^HANDSHAKE")
      case "$line" in
        "HANDSHAKE RUNS "*) ;;
        "HANDSHAKE HUNG "*) hung=$((hung + 1)); echo "$line" >>"$work/hung.txt" ;;
        *) echo "FAILED: no result at clk_ns=$period release_ns=$release"; exit 1 ;;
      esac
      runs=$((runs + 1))
    done
  done
  printf "%-10s %-8s %-8s\n" "$period" "$runs" "$hung"
  if [ "$period" = "$spec" ] && [ $hung -ne 0 ]; then
    echo "FAILED: the handshake hangs at the specified clocks"
    failures=$((failures + 1))
  fi
  if [ "$period" = "$outside" ] && [ $hung -eq 0 ]; then
    echo "FAILED: no hang at clk_ns=$outside, so the bench cannot see one"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] && echo "HANDSHAKE PASS" || echo "HANDSHAKE FAIL"
[ $failures -eq 0 ]
