#!/usr/bin/env python3
# =============================================================================
# timing_triage.py
# Failing paths summarized by start and end scope
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict


def scope(point, depth):
    """Scope of a start or end point, engine indices folded together."""
    name = point.split()[0].replace("\\", "")
    name = re.sub(r"/[^/]*$", "", name)
    if "." not in name:
        return "(port)" if "/" not in point else "(top)"
    parts = name.split(".")[:-1]
    folded = [re.sub(r"\[\d+\]$", "[*]", part) for part in parts[:depth]]
    return ".".join(folded) or "(top)"


def read_paths(text):
    paths = []
    start = end = group = None
    for line in text.splitlines():
        match = re.match(r"\s*Startpoint:\s*(.+)", line)
        if match:
            start = match.group(1)
            continue
        match = re.match(r"\s*Endpoint:\s*(.+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"\s*Path Group:\s*(\S+)", line)
        if match:
            group = match.group(1)
            continue
        match = re.match(r"\s*(-?[0-9.]+)\s+slack\s+\((VIOLATED|MET)", line)
        if match and start and end:
            paths.append((group or "-", start, end, float(match.group(1))))
            start = end = group = None
    return paths


def main():
    parser = argparse.ArgumentParser(description="Summarize report_checks paths by scope")
    parser.add_argument("report", help="report_checks output with full paths")
    parser.add_argument("--depth", type=int, default=3, help="scope levels kept")
    parser.add_argument("--all", action="store_true", help="include paths that meet timing")
    args = parser.parse_args()

    with open(args.report) as handle:
        paths = read_paths(handle.read())
    if not paths:
        sys.exit(f"timing_triage: no paths read from {args.report}")

    rows = defaultdict(lambda: [0, float("inf"), 0.0])
    for group, start, end, slack in paths:
        if slack >= 0 and not args.all:
            continue
        key = (group, scope(start, args.depth), scope(end, args.depth))
        row = rows[key]
        row[0] += 1
        row[1] = min(row[1], slack)
        row[2] += min(slack, 0.0)

    print(f"{len(paths)} paths read, {sum(1 for p in paths if p[3] < 0)} failing")
    print(f"{'group':<10} {'from':<36} {'to':<36} {'paths':>5} {'worst':>8} {'total':>9}")
    for (group, start, end), (count, worst, total) in sorted(rows.items(), key=lambda item: item[1][1]):
        print(f"{group:<10} {start[:36]:<36} {end[:36]:<36} {count:>5} {worst:>8.3f} {total:>9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
