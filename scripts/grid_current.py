# ============================================================================
# grid_current.py
# Grid current density against the technology LEF
# ============================================================================
# Run as: python3 scripts/grid_current.py --lef TECH.lef NET.current.csv ...
#     or: openroad -python -exit scripts/grid_current.py --lef TECH.lef --db DATABASE.odb NET.current.csv ...
# Without a database every metal segment is taken at the narrowest width the
# grid draws on its layer and every via as one cut, which can only overstate.

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "mfg"))
import mfg_rules  # noqa: E402

# Narrowest supply shape on each layer, from the power grid
NARROWEST_UM = {
    "Metal1": 0.44,
    "Metal2": 0.29,
    "Metal3": 0.29,
    "Metal4": 0.29,
    "Metal5": 0.62,
    "TopMetal1": 1.50,
}
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")


class Geometry:
    """Supply widths and via cut counts looked up in a database."""

    BUCKET_UM = 10.0

    def __init__(self, path):
        import odb
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        self.dbu = block.getDbUnitsPerMicron()
        self.bucket = round(self.BUCKET_UM * self.dbu)
        self.metal = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        x, y = box.getViaXY()
                        cuts = defaultdict(int)
                        for part in via.getBoxes():
                            if part.getTechLayer().getType() == "CUT":
                                cuts[part.getTechLayer().getName()] += 1
                        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for name, count in cuts.items():
                            self._add(self.vias[name], rect, count)
                    else:
                        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        self._add(self.metal[box.getTechLayer().getName()], rect, rect)
            for iterm in net.getITerms():
                if iterm.getInst().getMaster().isBlock():
                    for layer, shape in iterm.getGeometries():
                        rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                        self._add(self.metal[layer.getName()], rect, rect)

    def _add(self, index, rect, value):
        for bx in range(rect[0] // self.bucket, rect[2] // self.bucket + 1):
            for by in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
                index[(bx, by)].append((rect, value))

    def _at(self, index, x, y, reach=0):
        for rect, value in index.get((x // self.bucket, y // self.bucket), ()):
            if rect[0] - reach <= x <= rect[2] + reach and rect[1] - reach <= y <= rect[3] + reach:
                yield value

    def width(self, layer, x0, y0, x1, y1):
        horizontal = y0 == y1 and x0 != x1
        widths = []
        for rect in self._at(self.metal.get(layer, {}), x0, y0):
            if rect[0] <= min(x0, x1) and max(x0, x1) <= rect[2] and rect[1] <= min(y0, y1) and max(y0, y1) <= rect[3]:
                widths.append(rect[3] - rect[1] if horizontal else rect[2] - rect[0])
        return max(widths) / self.dbu if widths else None

    def cut_count(self, cut_layer, points):
        # one edge of the analysis stands for one via, however many cuts it has
        counts = [count for x, y in points for count in self._at(self.vias.get(cut_layer, {}), x, y)]
        return min(counts) if counts else 1


def cut_between(layers, lower, upper):
    names = list(layers)
    low, high = names.index(lower), names.index(upper)
    if low > high:
        low, high = high, low
    between = [name for name in names[low + 1:high] if layers[name].get("type") == "CUT"]
    if len(between) != 1:
        raise ValueError(f"no single cut layer between {lower} and {upper}")
    return between[0]


def check(lef, paths, geometry):
    layers, _ = mfg_rules.read_tech(lef)
    worst = {}
    over = []
    rows = 0
    for path in paths:
        try:
            handle = open(path, newline="")
        except OSError as error:
            raise ValueError(f"cannot read {path}: {error}")
        with handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
                raise ValueError(f"{path}: expected columns {', '.join(COLUMNS)}")
            for number, row in enumerate(reader, start=2):
                try:
                    lower, upper = row["Node0 Layer"], row["Node1 Layer"]
                    x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                    x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                    current_ma = abs(float(row["Current"])) * 1e3
                except (TypeError, ValueError):
                    raise ValueError(f"{path}:{number}: cannot parse {row}")
                if not all(math.isfinite(v) for v in (x0, y0, x1, y1, current_ma)):
                    raise ValueError(f"{path}:{number}: not a number")
                for name in (lower, upper):
                    if name not in layers:
                        raise ValueError(f"{path}:{number}: unknown layer {name}")
                rows += 1
                if lower == upper:
                    kind = lower
                    width = None
                    if geometry is not None:
                        dbu = geometry.dbu
                        width = geometry.width(lower, round(x0 * dbu), round(y0 * dbu),
                                               round(x1 * dbu), round(y1 * dbu))
                    if width is None:
                        width = NARROWEST_UM.get(lower)
                    if width is None or "dc_current" not in layers[lower]:
                        raise ValueError(f"{path}:{number}: no width or current limit for {lower}")
                    limit = layers[lower]["dc_current"] * width
                else:
                    kind = cut_between(layers, lower, upper)
                    cuts = 1
                    if geometry is not None:
                        dbu = geometry.dbu
                        cuts = geometry.cut_count(kind, [(round(x0 * dbu), round(y0 * dbu)),
                                                         (round(x1 * dbu), round(y1 * dbu))])
                    if "dc_current" not in layers[kind]:
                        raise ValueError(f"{path}:{number}: no current limit for {kind}")
                    limit = layers[kind]["dc_current"] * cuts
                ratio = current_ma / limit
                if kind not in worst or ratio > worst[kind][0]:
                    worst[kind] = (ratio, current_ma, limit, f"{path}:{number} ({x0:.3f}, {y0:.3f})")
                if ratio > 1.0:
                    over.append(f"{kind} {current_ma:.3f} mA against {limit:.3f} mA at {path}:{number} "
                                f"({x0:.3f}, {y0:.3f})")
    if rows == 0:
        raise ValueError("no segments read")
    return rows, worst, over


def main():
    parser = argparse.ArgumentParser(description="Grid current density against DCCURRENTDENSITY.")
    parser.add_argument("--lef", default=mfg_rules.TECH_LEF, help="technology LEF")
    parser.add_argument("--db", help="database for actual widths and cut counts")
    parser.add_argument("--report", help="report file")
    parser.add_argument("csv", nargs="+", help="NET.current.csv (amperes)")
    args = parser.parse_args()
    try:
        geometry = Geometry(args.db) if args.db else None
        rows, worst, over = check(args.lef, args.csv, geometry)
    except Exception as error:
        print(f"grid_current: FAIL: {error}", file=sys.stderr)
        return 2
    lines = [f"grid current density, {rows} segments, "
             f"{'widths from ' + args.db if args.db else 'narrowest widths, one cut a via'}", ""]
    lines.append(f"  {'layer':<10} {'worst mA':>9} {'limit mA':>9} {'ratio':>6}  where")
    for kind in sorted(worst, key=lambda name: -worst[name][0]):
        ratio, current, limit, where = worst[kind]
        lines.append(f"  {kind:<10} {current:9.4f} {limit:9.4f} {ratio:6.2f}  {where}")
    lines.append("")
    for item in over[:20]:
        lines.append(f"  over: {item}")
    lines.append(f"CURRENT {'FAIL' if over else 'PASS'} {len(over)} segments over the limit")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
