#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration checks of dpll_array
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CONFIG=signoff/dpll_array.toml
ECO_CONFIG=signoff/dpll_array_eco.toml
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


# The ECO's function checks run beside the flow steps, in a job of their
# own, and are counted when they end.
background_step() {
    local name=$1
    shift
    local log="$BUILD/ci/$name.log"
    echo "ci: $name started beside the other steps"
    ( start=$SECONDS; if "$@" >"$log" 2>&1; then echo "passed $((SECONDS - start))"; \
      else echo "failed $((SECONDS - start))"; fi > "$BUILD/ci/$name.status" ) &
    background_jobs+=("$name")
}

finish_background() {
    wait
    local name result
    for name in "${background_jobs[@]}"; do
        result=$(cat "$BUILD/ci/$name.status" 2>/dev/null || echo "failed 0")
        if [ "${result%% *}" = passed ]; then
            passed=$((passed + 1))
            echo "ci: $name passed in ${result##* } s"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "ci: $name FAILED in ${result##* } s, last lines of $BUILD/ci/$name.log:"
            tail -n 40 "$BUILD/ci/$name.log"
        fi
    done
}
background_jobs=()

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

# Release 1.1: the patched RTL and testbench
step eco_sources  make eco-sources
step eco_fourstate make fourstate-eco
background_step eco_function signoff run "$ECO_CONFIG" --only lock,design,bench,coverage,mutants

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
step crossings    signoff run "$CONFIG" --only crossings -D stage=4_cts --out "$BUILD/ci/crossings"
step gatesim      signoff run "$CONFIG" --only gatesim -D stage=4_cts --out "$BUILD/ci/gatesim"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

finish_background
for log in "$BUILD"/ci/function.log "$BUILD"/ci/eco_function.log "$BUILD"/ci/early.log "$BUILD"/ci/crossings.log "$BUILD"/ci/gatesim.log; do
    [ -f "$log" ] && grep -E "^SIGNOFF" "$log" | tail -n 1 | sed "s|^|ci: $(basename "$log" .log): |"
done
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
