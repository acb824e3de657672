#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan plan
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
FROZEN_DIE = (1995.84, 1330.56)
BAND_SHARE = 0.90
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CLOCK_LAYER = "Metal4"
EAST_BUSES = ("egr_valid", "egr_index", "egr_freq", "lock_vector")
WEST_BUSES = ("ing_valid", "ing_index", "ing_coarse", "ing_thermo")

# -----------------------------------------------------------------------------
# Database dump, run inside openroad -python
# -----------------------------------------------------------------------------

DUMP = r'''
import json, sys, odb
def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()
def box(b):
    return [b.xMin(), b.yMin(), b.xMax(), b.yMax()]
out = {}
for key, path in (("placed", sys.argv[1]), ("floorplan", sys.argv[2])):
    block = load(path)
    um = block.getDbUnitsPerMicron()
    data = {"dbu": um, "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
            "macros": [], "ports": [], "rows": [], "blockages": [], "cell_area": 0, "flops": {}, "engine_flops": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pins = []
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for mpin in mterm.getMPins():
                    for geometry in mpin.getGeometry():
                        pins.append([geometry.yMin(), geometry.yMax()])
            data["macros"].append({"name": inst.getName(), "master": master.getName(),
                                   "orient": inst.getOrient(), "box": box(inst.getBBox()),
                                   "status": inst.getPlacementStatus(),
                                   "height": master.getHeight(), "pins": pins})
            continue
        data["cell_area"] += master.getWidth() * master.getHeight()
        if master.isSequential():
            data["flops"][master.getName()] = data["flops"].get(master.getName(), 0) + 1
            b = inst.getBBox()
            data["engine_flops"].append([inst.getName(), (b.yMin() + b.yMax()) // 2])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for b in bpin.getBoxes():
                data["ports"].append({"name": bterm.getName(), "layer": b.getTechLayer().getName(),
                                      "box": box(b), "status": bpin.getPlacementStatus()})
    for row in block.getRows():
        data["rows"].append(box(row.getBBox()))
    for blockage in block.getBlockages():
        data["blockages"].append(box(blockage.getBBox()))
    out[key] = data
json.dump(out, open(sys.argv[3], "w"))
'''


def dump(placed, floorplan):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.py")
        result = os.path.join(folder, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        run = subprocess.run(["openroad", "-python", "-no_init", "-exit", script, placed, floorplan, result],
                             capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not os.path.exists(result):
            sys.exit(f"check_floorplan: database dump failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(result) as handle:
            return json.load(handle)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, label, detail=""):
        state = "pass" if condition else "FAIL"
        print(f"{state:4}  {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failed += 1


def engine_of(name):
    match = re.match(r"^[^.]*?\[(\d+)\\?\]\.", name)
    return int(match.group(1)) if match else -1


def bus_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_outline(checks, data):
    dbu = data["dbu"]
    for key in ("die", "core"):
        x0, y0, x1, y1 = data[key]
        ratio = (x1 - x0) / (y1 - y0)
        checks.expect(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, f"{key} aspect ratio 1.5, long side east-west",
                      f"{(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, {ratio:.3f}")
    checks.expect(data["die"][0] == 0 and data["die"][1] == 0, "die origin at the track grid origin (0, 0)")
    x0, y0, x1, y1 = data["die"]
    size = ((x1 - x0) / dbu, (y1 - y0) / dbu)
    checks.expect(all(abs(a - b) < 1 / dbu for a, b in zip(size, FROZEN_DIE)),
                  "die at the outline frozen at RTL freeze, 1995.84 x 1330.56 um", f"{size[0]:.2f} x {size[1]:.2f} um")


def check_utilization(checks, data):
    x0, y0, x1, y1 = data["core"]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in data["macros"])
    utilization = (data["cell_area"] + macro_area) / ((x1 - x0) * (y1 - y0))
    checks.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "utilization at the floorplan near 52%", f"{100 * utilization:.1f}%")


def check_macros(checks, data, plan):
    dbu = data["dbu"]
    band_of = {band["engine"]: band for band in plan["bands"]}
    masters = {plan["state_ram"]["master"]: "state_ram", plan["history_ram"]["master"]: "history_ram"}
    seen = {}
    for macro in data["macros"]:
        name = macro["name"]
        engine = engine_of(name)
        seen[(macro["master"], engine)] = seen.get((macro["master"], engine), 0) + 1
        checks.expect(macro["orient"] == "R0", f"{name} in R0", macro["orient"])
        bottom = all(low == 0 for low, _ in macro["pins"])
        checks.expect(bottom and macro["orient"] == "R0", f"{name} signal pins face south", )
        band = band_of.get(engine)
        if band is None:
            checks.expect(False, f"{name} belongs to an engine band")
            continue
        x0, y0, x1, y1 = macro["box"]
        inside = y0 >= band["y0"] * dbu - 1 and y1 <= band["y1"] * dbu + 1
        checks.expect(inside, f"{name} inside band {engine}")
        gap = band["y1"] * dbu - y1
        checks.expect(0 <= gap <= 3.78 * dbu, f"{name} at the north edge of band {engine}", f"{gap / dbu:.2f} um below it")
        halo = plan["macro_halo"] * dbu
        crowded = [row for row in data["rows"]
                   if row[0] < x1 + halo and row[2] > x0 - halo and row[1] < y1 + halo and row[3] > y0 - halo]
        checks.expect(not crowded, f"{name} keep-out of {plan['macro_halo']} um free of rows", f"{len(crowded)} rows")
    for master in masters:
        for engine in range(plan["engines"]):
            checks.expect(seen.get((master, engine), 0) == 1, f"one {masters[master]} in engine {engine}")
    spine = [b for b in data["blockages"] if abs(b[0] - plan["spine"][0] * dbu) <= 1 and abs(b[2] - plan["spine"][1] * dbu) <= 1]
    checks.expect(len(spine) == plan["engines"], "spine partial blockage in every band", f"{len(spine)}")


def check_pins(checks, data, plan):
    dbu = data["dbu"]
    die = data["die"]
    engines = plan["engines"]
    widths = {}
    for port in data["ports"]:
        base, _ = bus_bit(port["name"])
        widths[base] = widths.get(base, 0) + 1
    wrong = []
    unplaced = [p["name"] for p in data["ports"] if p["status"] not in ("FIRM", "LOCKED", "PLACED", "COVER")]
    for port in data["ports"]:
        name = port["name"]
        base, bit = bus_bit(name)
        x0, y0, x1, y1 = port["box"]
        side = "west" if x0 <= die[0] else "east" if x1 >= die[2] else "south" if y0 <= die[1] else "north"
        if base in WEST_BUSES or base in EAST_BUSES:
            expected = "west" if base in WEST_BUSES else "east"
            lane = bit // (widths[base] // engines)
            band = plan["bands"][lane]
            centre = (y0 + y1) / 2 / dbu
            if side != expected or not band["y0"] <= centre <= band["y1"]:
                wrong.append(f"{name} on {side} at y {centre:.1f}, expected {expected} in band {lane}")
        elif base == "irq":
            if side != "east":
                wrong.append(f"{name} on {side}, expected east")
        elif side != "south":
            wrong.append(f"{name} on {side}, expected south")
        if base in ("clk", "pclk") and port["layer"] != CLOCK_LAYER:
            wrong.append(f"{name} on {port['layer']}, expected {CLOCK_LAYER}")
    for line in wrong[:10]:
        print(f"      {line}")
    checks.expect(not unplaced, "every port pin placed", f"{len(unplaced)} unplaced")
    checks.expect(not wrong, "pin sides, lane bands and clock pin layers", f"{len(wrong)} wrong, {len(data['ports'])} pins")


def check_layers(checks, config):
    low = config.get("MIN_ROUTING_LAYER", "")
    high = config.get("MAX_ROUTING_LAYER", "")
    checks.expect(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1] and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                  "signal routing within Metal1 to Metal5, up to Metal5", f"{low} to {high}")


def check_scan(checks, data, plan):
    flops = {name: count for name, count in data["flops"].items()
             if not name.startswith("sg13g2_slgcp") and not name.startswith("RM_")}
    # lockup latches of the scan chains are the only other sequential cells
    plain = {name: count for name, count in flops.items()
             if not name.startswith("sg13g2_sdf") and name != "sg13g2_dllrq_1"}
    checks.expect(flops and not plain, "every flop is a scan flop",
                  ", ".join(f"{count} {name}" for name, count in plain.items()) or f"{sum(flops.values())} scan flops")


def check_bands(checks, data, plan):
    dbu = data["dbu"]
    for band in plan["bands"]:
        engine = band["engine"]
        ys = [y for name, y in data["engine_flops"] if engine_of(name) == engine]
        inside = sum(1 for y in ys if band["y0"] * dbu <= y <= band["y1"] * dbu)
        share = inside / len(ys) if ys else 0
        checks.expect(share >= BAND_SHARE, f"engine {engine} registers placed in band {engine}",
                      f"{100 * share:.1f}% of {len(ys)}")


def spoil(data, plan):
    """A deliberately wrong floorplan, for the negative test."""
    placed = data["placed"]
    macro = placed["macros"][0]
    macro["orient"] = "MX"
    macro["box"][1] -= int(plan["band_height"] * placed["dbu"])
    macro["box"][3] -= int(plan["band_height"] * placed["dbu"])
    clock = next(port for port in placed["ports"] if port["name"] == "clk")
    clock["layer"] = "Metal2"
    lane = next(port for port in placed["ports"] if port["name"].startswith("ing_"))
    lane["box"] = [placed["die"][2] - 100, lane["box"][1], placed["die"][2], lane["box"][3]]
    placed["die"][2] = placed["die"][3]
    data["floorplan"]["cell_area"] *= 1.3
    placed["flops"]["sg13g2_dfrbpq_1"] = 1
    return data


def run_checks(data, plan, config):
    checks = Checks()
    check_outline(checks, data["placed"])
    check_utilization(checks, data["floorplan"])
    check_macros(checks, data["placed"], plan)
    check_pins(checks, data["placed"], plan)
    check_layers(checks, config)
    check_scan(checks, data["placed"], plan)
    check_bands(checks, data["placed"], plan)
    return checks.failed


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan plan")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan-odb", required=True, help="database after the floorplan stage")
    parser.add_argument("--plan", required=True, help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--negative", action="store_true",
                        help="spoil the floorplan in memory and require the checks to fail")
    args = parser.parse_args()

    for path in (args.odb, args.floorplan_odb, args.plan, args.config):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing {path}")
    with open(args.plan) as handle:
        plan = json.load(handle)
    data = dump(args.odb, args.floorplan_odb)
    config = read_config(args.config)

    if args.negative:
        config["MAX_ROUTING_LAYER"] = "TopMetal1"
        expected = ("die aspect", "utilization", "in R0", "inside band", "pin sides", "signal routing", "scan flop")
        print("check_floorplan: negative test on a spoiled copy")
        checks = Checks()
        failed = run_checks(spoil(data, plan), plan, config)
        checks.expect(failed >= len(expected), "the spoiled floorplan fails", f"{failed} checks failed")
        return 1 if checks.failed else 0

    failed = run_checks(data, plan, config)
    print(f"check_floorplan: {'FAILED, ' + str(failed) + ' checks' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
