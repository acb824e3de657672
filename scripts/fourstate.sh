#!/usr/bin/env bash
# ============================================================================
# fourstate.sh
# Icarus four-state reset check on RTL or a netlist
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# usage: fourstate.sh OUTDIR [NETLIST] [-DPLANT_UNKNOWN]
out=$1
netlist=${2:-}
define=${3:-}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
if [ -n "$netlist" ]; then
    design=("$netlist")
else
    mapfile -t design < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
        "${DESIGN_JSON:-design.json}")
fi

iverilog -g2012 -DFUNCTIONAL $define -o "$out/fourstate.vvp" -s fourstate_tb \
    tests/fourstate/fourstate_tb.sv "${design[@]}" "${models[@]}" 2> "$out/compile.log" \
    || { grep -v "sorry\|warning" "$out/compile.log"; exit 1; }
timeout 600 vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q "^fourstate: 1 passed, 0 failed" "$out/fourstate.log"
