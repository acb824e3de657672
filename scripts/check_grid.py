# ============================================================================
# check_grid.py
# Power grid layer and connection check
# ============================================================================
# Run as: openroad -python -exit scripts/check_grid.py DATABASE.odb [REPORT]

import bisect
import sys
from collections import defaultdict

import odb

SUPPLY_NETS = ("VDD", "VSS")
RAIL_LAYER = "Metal1"
STRAP_LAYERS = ("Metal5", "TopMetal1")
PAD_LAYERS = ("Metal2", "Metal3")
JOG_LAYER = "Metal4"
RESERVED_LAYER = "Metal5"
RESERVED_PERIOD = 4
RESERVED_WIDTH_UM = 0.20
MAX_M5_WIDTH_UM = 1.00
MAX_JOG_UM = 0.84
SRAM_SUPPLY_PINS = ("VDD!", "VDDARRAY!", "VSS!")
ALLOWED_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                  "Metal5", "TopVia1", "TopMetal1"}


class Rect:
    __slots__ = ("layer", "x0", "y0", "x1", "y1", "via")

    def __init__(self, layer, x0, y0, x1, y1, via):
        self.layer, self.x0, self.y0, self.x1, self.y1, self.via = layer, x0, y0, x1, y1, via

    def inside(self, other):
        return (other.x0 <= self.x0 and self.x1 <= other.x1
                and other.y0 <= self.y0 and self.y1 <= other.y1)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1


def supply_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    shapes.append(Rect(part.getTechLayer().getName(), x + part.xMin(), y + part.yMin(),
                                       x + part.xMax(), y + part.yMax(), True))
            else:
                shapes.append(Rect(box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                   box.xMax(), box.yMax(), False))
    return shapes


def reserved_bands(block, tech, dbu):
    layer = tech.findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise RuntimeError(f"no {RESERVED_LAYER} track grid in the database")
    ys = sorted(set(grid.getGridY()))
    if len(ys) < RESERVED_PERIOD + 1:
        raise RuntimeError(f"{RESERVED_LAYER} track grid has {len(ys)} tracks")
    half = round(RESERVED_WIDTH_UM * dbu / 2)
    return [(y - half, y + half) for y in ys[::RESERVED_PERIOD]]


def band_hits(bands, y0, y1, clearance):
    low, high = 0, len(bands)
    while low < high:
        middle = (low + high) // 2
        if bands[middle][1] + clearance <= y0:
            low = middle + 1
        else:
            high = middle
    hits = 0
    index = low
    while index < len(bands) and bands[index][0] - clearance < y1:
        hits += 1
        index += 1
    return hits


def check(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    findings = defaultdict(list)
    counts = {}

    bands = reserved_bands(block, tech, dbu)
    wide_width = round(0.39 * dbu)

    def spacing_to_band(rect):
        width = min(rect.x1 - rect.x0, rect.y1 - rect.y0)
        length = rect.x1 - rect.x0
        if width >= wide_width and length >= dbu:
            return round(0.24 * dbu)
        return round(0.21 * dbu)

    sram_pins = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if name not in SRAM_SUPPLY_PINS:
                continue
            net = iterm.getNet()
            for layer, box in iterm.getGeometries():
                sram_pins[net.getName() if net else ""].append(
                    (inst.getName(), name, Rect(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), False)))
    counts["sram_supply_pin_shapes"] = sum(len(v) for v in sram_pins.values())
    for pin in sram_pins.get("", []):
        findings["sram_pin_unconnected"].append(f"{pin[0]}/{pin[1]} has no supply net")

    for net_name in SUPPLY_NETS:
        net = block.findNet(net_name)
        if net is None:
            findings["missing_net"].append(net_name)
            continue
        shapes = supply_shapes(net)
        counts[f"{net_name}_shapes"] = len(shapes)
        straps = [s for s in shapes if s.layer == "TopMetal1" and not s.via]
        rails = [s for s in shapes if s.layer == RAIL_LAYER and not s.via]
        cuts = [s for s in shapes if s.via and s.layer.startswith(("Via", "TopVia"))]
        counts[f"{net_name}_tm1_straps"] = len(straps)
        counts[f"{net_name}_rails"] = len(rails)
        counts[f"{net_name}_m5_straps"] = sum(1 for s in shapes if s.layer == "Metal5" and not s.via
                                              and s.x1 - s.x0 > 10 * dbu)
        pins = [s for s in sram_pins.get(net_name, [])]

        for shape in shapes:
            where = f"{net_name} {shape.layer} ({shape.x0 / dbu:.3f}, {shape.y0 / dbu:.3f})-({shape.x1 / dbu:.3f}, {shape.y1 / dbu:.3f})"
            if shape.layer not in ALLOWED_LAYERS:
                findings["layer"].append(where)
                continue
            if shape.layer == RAIL_LAYER and not shape.via and shape.y1 - shape.y0 >= shape.x1 - shape.x0:
                findings["metal1_not_rail"].append(where)
            if shape.layer in PAD_LAYERS and not shape.via:
                if max(shape.x1 - shape.x0, shape.y1 - shape.y0) > dbu:
                    findings["stack_pad_too_long"].append(where)
            if shape.layer == JOG_LAYER and not shape.via:
                in_strap = any(shape.x0 >= s.x0 and shape.x1 <= s.x1 and s.y0 <= shape.y0 and shape.y1 <= s.y1
                               for s in straps)
                span = shape.y1 - shape.y0 - round(0.29 * dbu)
                if not in_strap:
                    findings["metal4_outside_strap"].append(where)
                elif span > round(MAX_JOG_UM * dbu):
                    findings["metal4_jog_too_long"].append(where)
            if shape.layer == JOG_LAYER and shape.via:
                on_pin = any(shape.inside(pin[2]) for pin in pins)
                in_strap = any(shape.x0 >= s.x0 and shape.x1 <= s.x1 for s in straps)
                if not on_pin and not in_strap:
                    findings["metal4_via_pad_stray"].append(where)
            if shape.layer == "Metal5":
                if not shape.via and min(shape.x1 - shape.x0, shape.y1 - shape.y0) > round(MAX_M5_WIDTH_UM * dbu):
                    findings["metal5_too_wide"].append(where)
                if band_hits(bands, shape.y0, shape.y1, 0):
                    findings["on_reserved_track"].append(where)
                elif band_hits(bands, shape.y0, shape.y1, spacing_to_band(shape)):
                    findings["beside_reserved_track"].append(where)

        # every SRAM supply pin shape gets a Via4 of its own net
        via4 = [c for c in cuts if c.layer == "Via4"]
        via4.sort(key=lambda c: c.x0)
        xs = [c.x0 for c in via4]
        for inst_name, pin_name, rect in pins:
            start = bisect.bisect_left(xs, rect.x0)
            hit = False
            for index in range(start, len(via4)):
                cut = via4[index]
                if cut.x0 >= rect.x1:
                    break
                if cut.inside(rect):
                    hit = True
                    break
            if not hit:
                findings["sram_pin_unconnected"].append(
                    f"{inst_name}/{pin_name} at ({rect.x0 / dbu:.3f}, {rect.y0 / dbu:.3f}) on {net_name}")

    # supply pins on TopMetal1 only
    for net_name in SUPPLY_NETS:
        bterm = block.findBTerm(net_name)
        if bterm is None:
            findings["supply_pin_missing"].append(net_name)
            continue
        layers = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
        counts[f"{net_name}_pin_layers"] = " ".join(sorted(layers))
        if layers != {"TopMetal1"}:
            findings["supply_pin_layer"].append(f"{net_name} pins on {sorted(layers)}")

    return counts, findings


def main():
    if len(sys.argv) < 2:
        print("usage: openroad -python -exit scripts/check_grid.py DATABASE.odb [REPORT]", file=sys.stderr)
        return 2
    try:
        counts, findings = check(sys.argv[1])
    except Exception as error:
        print(f"check_grid: cannot check {sys.argv[1]}: {error}", file=sys.stderr)
        return 2
    lines = [f"grid check of {sys.argv[1]}", ""]
    for key in sorted(counts):
        lines.append(f"  {key:<28} {counts[key]}")
    lines.append("")
    kinds = ("layer", "metal1_not_rail", "stack_pad_too_long", "metal4_outside_strap", "metal4_jog_too_long",
             "metal4_via_pad_stray", "metal5_too_wide", "on_reserved_track", "beside_reserved_track",
             "sram_pin_unconnected", "supply_pin_missing", "supply_pin_layer", "missing_net")
    failed = 0
    for kind in kinds:
        items = findings.get(kind, [])
        failed += len(items)
        lines.append(f"  {kind:<28} {len(items)}")
        for item in items[:10]:
            lines.append(f"      {item}")
    lines.append("")
    lines.append("GRID FAIL" if failed else "GRID PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
