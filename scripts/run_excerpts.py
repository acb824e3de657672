#!/usr/bin/env python3
# ============================================================================
# run_excerpts.py
# Short report excerpts of a sign-off run
# ============================================================================

import argparse
import json
import os
import re
import sys

CHECKS = ("slack", "clocks", "electrical", "ir", "drc", "lvs", "antenna", "routing", "placement", "power")
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def worst_path(path):
    """Start, end and slack of the path with the least slack in an OpenSTA path report."""
    worst = None
    start = end = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split(":", 1)[1].strip()
            elif line.startswith("Endpoint:"):
                end = line.split(":", 1)[1].strip()
            else:
                match = re.match(r"\s*(-?[0-9.]+)\s+slack\s+\((\w+)\)", line)
                if match:
                    if start is None or end is None:
                        raise SystemExit(f"run_excerpts: slack without a path in {path}")
                    slack = float(match.group(1))
                    if worst is None or slack < worst[2]:
                        worst = (start, end, slack, match.group(2))
                    start = end = None
    if worst is None:
        raise SystemExit(f"run_excerpts: no path in {path}")
    return worst[0], worst[1], f"{worst[2]:.4f} ({worst[3]})"


def main():
    parser = argparse.ArgumentParser(description="Write short excerpts of a sign-off run")
    parser.add_argument("--signoff", required=True, help="sign-off output folder (holds report.json)")
    parser.add_argument("--own", required=True, help="folder of the own checks (skew/summary.txt, mfg.rpt)")
    parser.add_argument("--run", required=True, help="run name, such as R11")
    parser.add_argument("--out", required=True, help="excerpt file to write")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"run_excerpts: missing {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)

    lines = [f"Excerpts of run {args.run}", "",
             f"signoff {report['version']} verdict {report['verdict']}", ""]

    lines.append("Checks")
    for name in CHECKS:
        check = report["checks"].get(name)
        if check is None:
            sys.exit(f"run_excerpts: no check {name} in {report_path}")
        lines.append(f"  {name:12s} {check['status']}")
        for item in check["items"]:
            lines.append(f"    {item['status']:5s} {item['name']}: {item['text']}")
    lines.append("")

    lines.append("Worst paths")
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                path = os.path.join(args.signoff, "timing", mode, corner, f"{kind}.rpt")
                if not os.path.exists(path):
                    sys.exit(f"run_excerpts: missing {path}")
                start, end, slack = worst_path(path)
                lines.append(f"  {mode:5s} {corner:16s} {kind:5s} {slack:16s} {start} -> {end}")
    lines.append("")

    for title, name in (("Clock skew (scripts/clock_skew.sh)", os.path.join("skew", "summary.txt")),
                        ("Manufacturability (scripts/mfg_report.py)", "mfg.rpt")):
        path = os.path.join(args.own, name)
        if not os.path.exists(path):
            sys.exit(f"run_excerpts: missing {path}")
        lines.append(title)
        with open(path) as handle:
            for line in handle:
                text = line.rstrip()
                if name == "mfg.rpt" and text.startswith("      "):
                    continue
                if text:
                    lines.append(f"  {text}")
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"run_excerpts: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
