#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration checks of dpll_array
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CONFIG=signoff/dpll_array.toml
mkdir -p "$BUILD/ci"
passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------

step() {
    local name=$1
    shift
    local log="$BUILD/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 40 "$log"
    fi
}


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

for tool in python3 verilator yosys openroad signoff iverilog; do
    if ! command -v "$tool" >/dev/null; then
        echo "ci: required tool $tool is missing"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

step model        make model
step lint         make lint
step function     signoff run "$CONFIG" --only lock,design,bench,coverage,mutants
step fourstate    make fourstate
step handshake    make handshake

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------

step place        make ci-place
step early        signoff run "$CONFIG" --early "$BUILD/flow/placed.odb"
step detail       make -f flow/flow.mk place
step scan_shift   python3 scripts/scan_shift.py --odb "$BUILD/flow/placed.odb" --work "$BUILD/scan-shift"
step own_checks   make check-negative

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_ODB="$BUILD/flow/results/ihp-sg13g2/dpll_array/base/4_cts.odb"
step cts          make -f flow/flow.mk cts
step skew         make skew SKEW_ODB="$CTS_ODB" SKEW_OUT="$BUILD/ci/skew"
step skew_negative bash tests/skew_negative.sh "$CTS_ODB" "$BUILD/ci/skew-negative"
step trunk_spacing_negative bash tests/trunk_spacing_negative.sh "$CTS_ODB" "$BUILD/ci/trunk-spacing-negative"
step trunk_gate   bash tests/trunk_gate.sh "$CTS_ODB" "$BUILD/ci/trunk-gate"
step reset_timing make reset-timing RESET_ODB="$CTS_ODB" RESET_OUT="$BUILD/ci/reset-timing"
step crossings    signoff run "$CONFIG" --only crossings -D stage=4_cts --out "$BUILD/ci/crossings"
step gatesim      signoff run "$CONFIG" --only gatesim -D stage=4_cts --out "$BUILD/ci/gatesim"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for log in "$BUILD"/ci/function.log "$BUILD"/ci/early.log "$BUILD"/ci/crossings.log "$BUILD"/ci/gatesim.log; do
    [ -f "$log" ] && grep -E "^SIGNOFF" "$log" | tail -n 1 | sed "s|^|ci: $(basename "$log" .log): |"
done
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
