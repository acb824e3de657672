#!/usr/bin/env python3
# ============================================================================
# route_violations.py
# Violations that the detailed router left, read from its report
# ============================================================================
# Run as: python3 scripts/route_violations.py REPORT [--nets OUT] [--check]
#
# REPORT is the file that detailed_route -output_drc writes (flow/detail_route.tcl):
# per violation a "violation type:" line, a "srcs:" line and a "bbox =" line.
# Prints the count and each violation. --nets writes the nets that the
# violations name, one a line, spelt as in the report and the database
# (brackets escaped), for flow/eco_route_fix.tcl. --check fails
# on any violation. A missing report or a line of another form fails, so
# that a report the parser does not understand is never read as clean.

import argparse
import re
import sys

TYPE = re.compile(r"^violation type: (\S.*)$")
SRCS = re.compile(r"^\s+srcs:(.*)$")
BBOX = re.compile(r"^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")


def parse(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"route_violations: cannot read {path}: {error}")
    violations = []
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = TYPE.match(line)
        if match:
            if current is not None:
                raise SystemExit(f"route_violations: {path}:{number}: violation without a box")
            current = {"type": match.group(1).strip(), "nets": [], "obstruction": False}
            continue
        match = SRCS.match(line)
        if match and current is not None and "box" not in current:
            for token in match.group(1).split():
                if token.startswith("net:"):
                    current["nets"].append(token[4:])
                elif token == "obstruction:":
                    current["obstruction"] = True
                elif token.startswith("inst:") or token.startswith("iterm:") or token.startswith("bterm:"):
                    current.setdefault("others", []).append(token)
                else:
                    raise SystemExit(f"route_violations: {path}:{number}: unknown source {token!r}")
            continue
        match = BBOX.match(line)
        if match and current is not None:
            current["box"] = tuple(float(v) for v in match.groups()[:4])
            current["layer"] = match.group(5)
            violations.append(current)
            current = None
            continue
        raise SystemExit(f"route_violations: {path}:{number}: unparsed line: {line!r}")
    if current is not None:
        raise SystemExit(f"route_violations: {path}: last violation without a box")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--nets", help="write the nets named by the violations here")
    parser.add_argument("--check", action="store_true", help="fail on any violation")
    args = parser.parse_args()

    violations = parse(args.report)
    nets = []
    for violation in violations:
        x0, y0, x1, y1 = violation["box"]
        sources = [plain(net) for net in violation["nets"]]
        sources += ["obstruction"] if violation["obstruction"] else []
        sources += violation.get("others", [])
        print(f"route_violations: {violation['type']} on {violation['layer']} at "
              f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}): {' '.join(sources)}")
        for net in violation["nets"]:
            if net not in nets:
                nets.append(net)
    print(f"route_violations: {len(violations)} violations on {len(nets)} nets in {args.report}")
    if args.nets is not None:
        with open(args.nets, "w") as handle:
            handle.write("".join(f"{net}\n" for net in nets))
    if args.check and violations:
        sys.exit(1)


if __name__ == "__main__":
    main()
