#!/usr/bin/env bash
# ============================================================================
# scan_negative.sh
# Scan checks seen to fail on broken chains
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

NETLIST=${1:-build/scan/shift/netlist.v}
CHAIN_FILE=${2:-build/scan/shift/scan_chains.txt}
WORK=${3:-build/scan/negative}
SWAP_CHAIN=3
SWAP_POSITION=100

mkdir -p "$WORK"
passed=0
failed=0

for input in "$NETLIST" "$CHAIN_FILE"; do
    if [ ! -f "$input" ]; then
        echo "scan_negative: input not found: $input"
        exit 1
    fi
done

expect_failure() {
    local name=$1
    shift
    if "$@" >"$WORK/$name.log" 2>&1; then
        echo "scan_negative: $name was not caught"
        failed=$((failed + 1))
    elif grep -q "FAIL" "$WORK/$name.log"; then
        echo "scan_negative: $name caught: $(grep -m1 FAIL "$WORK/$name.log")"
        passed=$((passed + 1))
    else
        echo "scan_negative: $name stopped without a verdict, see $WORK/$name.log"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# Chain count, balance and lockup latches
# ----------------------------------------------------------------------------

awk '$1 != "7"' "$CHAIN_FILE" >"$WORK/seven_chains.txt"
expect_failure seven_chains python3 scripts/check_scan.py --chains "$WORK/seven_chains.txt"

# The first 150 flops of chain 0 moved to the end of chain 1
awk 'BEGIN { moved = 0 }
     $1 == "1" { last = $2 }
     $1 == "0" && $2 < 150 { held[moved++] = $0; next }
     $1 == "0" { $2 -= 150 }
     { print }
     END { for (i = 0; i < moved; i++) { split(held[i], f, " "); print 1, last + 1 + i, f[3], f[4], f[5] } }' \
    "$CHAIN_FILE" >"$WORK/unbalanced.txt"
expect_failure unbalanced python3 scripts/check_scan.py --chains "$WORK/unbalanced.txt"

awk '$3 == "lockup" { chain = $1; drop = $2; next }
     chain != "" && $1 == chain && $2 > drop { $2 -= 1 }
     { print }' "$CHAIN_FILE" >"$WORK/no_lockup.txt"
expect_failure no_lockup python3 scripts/check_scan.py --chains "$WORK/no_lockup.txt"

expect_failure missing_file python3 scripts/check_scan.py --chains "$WORK/absent.txt"

# ----------------------------------------------------------------------------
# Shift through a netlist with two scan inputs swapped
# ----------------------------------------------------------------------------

# Swapping the scan inputs of two neighbours makes the first one loop on
# itself and the second one skip it, so that chain is one flop short.
python3 - "$NETLIST" "$CHAIN_FILE" "$WORK/swapped.v" "$SWAP_CHAIN" "$SWAP_POSITION" <<'EOF'
import re
import sys

netlist, chain_file, output, chain, position = sys.argv[1:]
names = {}
with open(chain_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5 and fields[0] == chain and fields[2] == "flop":
            names[int(fields[1])] = fields[4].replace("\\", "")
first, second = names[int(position)], names[int(position) + 1]
text = open(netlist).read()
spans = []
for name in (first, second):
    start = text.index("\\" + name + " ")
    match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start)
    spans.append(match.span(1))
(a_start, a_end), (b_start, b_end) = sorted(spans)
a_net, b_net = text[a_start:a_end], text[b_start:b_end]
text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
open(output, "w").write(text)
print(f"swapped scan inputs of {first} and {second}")
EOF

expect_failure swapped_scan_input python3 scripts/scan_shift.py \
    --netlist "$WORK/swapped.v" --chains "$CHAIN_FILE" --work "$WORK/shift"
if ! grep -q "^chain $SWAP_CHAIN: .*FAIL" "$WORK/swapped_scan_input.log" ||
   [ "$(grep -c '^chain [0-9]*: .*PASS' "$WORK/swapped_scan_input.log")" -ne 7 ]; then
    echo "scan_negative: swapped_scan_input failed in the wrong chains"
    passed=$((passed - 1))
    failed=$((failed + 1))
fi

expect_failure missing_netlist python3 scripts/scan_shift.py \
    --netlist "$WORK/absent.v" --chains "$CHAIN_FILE" --work "$WORK/shift"

echo "scan_negative: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
