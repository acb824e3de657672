#!/usr/bin/env python3
# =============================================================================
# check_scan.py
# Scan chain count, balance and lockup latches
# =============================================================================

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
BALANCE = 0.10


def fail(message):
    print(f"check_scan: FAIL: {message}")
    sys.exit(1)


def trace_database(database, chain_file):
    if not os.path.isfile(database):
        fail(f"database not found: {database}")
    script = os.path.join(os.path.dirname(chain_file), "trace.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(database)}}}\n")
        out.write(f"source {{{os.path.join(ROOT, 'flow', 'scan_stitch.tcl')}}}\n")
    environment = dict(os.environ, SCAN_CHAIN_FILE=chain_file, SCAN_TRACE_ONLY="1")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", script],
                                env=environment, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad not found")
    if result.returncode != 0 or not os.path.isfile(chain_file):
        print(result.stdout[-3000:])
        fail(f"chain trace of {database} failed")


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain file not found: {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("flop", "lockup") or not fields[0].isdigit():
                fail(f"{path}:{number}: unparsed line")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3], fields[4]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold the scan chains to their count and balance.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--chains", help="chain file written by flow/scan_stitch.tcl")
    source.add_argument("--odb", help="stitched database, traced for its chains")
    args = parser.parse_args()

    if args.odb:
        work = tempfile.mkdtemp(prefix="check_scan_")
        chain_file = os.path.join(work, "scan_chains.txt")
        trace_database(args.odb, chain_file)
    else:
        chain_file = args.chains
    chains = read_chains(chain_file)

    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    seen = set()
    lengths = {}
    lockups = 0
    for index in sorted(chains):
        elements = sorted(chains[index])
        if [position for position, _, _, _ in elements] != list(range(len(elements))):
            problems.append(f"chain {index} has a gap in its positions")
        flops = 0
        launching = None
        latched = False
        for _, kind, clock, name in elements:
            if name in seen:
                problems.append(f"{name} stands in the chains twice")
            seen.add(name)
            if kind == "lockup":
                lockups += 1
                if launching is None or clock != launching or latched:
                    problems.append(f"chain {index}: lockup latch {name} is not clocked by the flop ahead of it")
                latched = True
                continue
            if launching is not None and clock != launching and not latched:
                problems.append(f"chain {index}: {launching} to {clock} at {name} without a lockup latch")
            if latched and clock == launching:
                problems.append(f"chain {index}: lockup latch ahead of {name} within one clock")
            launching = clock
            latched = False
            flops += 1
        if latched:
            problems.append(f"chain {index} ends on a lockup latch")
        lengths[index] = flops

    shortest = min(lengths.values()) if lengths else 0
    longest = max(lengths.values()) if lengths else 0
    spread = (longest - shortest) / shortest if shortest else 1.0
    if spread > BALANCE:
        problems.append(f"chains differ by {100 * spread:.1f}% (longest {longest}, shortest {shortest}), "
                        f"limit {100 * BALANCE:.0f}%")

    print(f"chains {len(lengths)}, flops {sum(lengths.values())}, lockup latches {lockups}")
    print("lengths " + " ".join(str(lengths[index]) for index in sorted(lengths)))
    print(f"balance {100 * spread:.2f}% (longest {longest}, shortest {shortest})")
    for problem in problems:
        print(f"check_scan: {problem}")
    if problems:
        more = f" ({len(problems) - 1} more above)" if len(problems) > 1 else ""
        fail(problems[0] + more)
    print("check_scan: PASS")


if __name__ == "__main__":
    main()
