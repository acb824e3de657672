# ============================================================================
# mfg_report.py
# Manufacturability report on a placed or routed database
# ============================================================================
# Run as: openroad -python -exit scripts/mfg_report.py DATABASE.odb REPORT

import math
import sys
from collections import defaultdict

import odb

TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_RULE = "MFG_CLOCK_TRUNK"
RESERVED_LAYER = "Metal5"
RESERVED_PERIOD = 4
RESERVED_WIDTH_UM = 0.20
PADDING_MIN_SIGNAL_PINS = 4
PADDING_SITES = 1
BUCKET_UM = 5.0


class SectionError(Exception):
    pass


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

def via_boxes(via, x, y):
    for part in via.getBoxes():
        yield part.getTechLayer().getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())


def wire_shapes(wire):
    """Each shape of a routed net: (layer, rect, is_via, cut layers of the via)."""
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                center_x = (shape.xMin() + shape.xMax()) // 2
                center_y = (shape.yMin() + shape.yMax()) // 2
                origin = via.getBBox()
                x = center_x - (origin.xMin() + origin.xMax()) // 2
                y = center_y - (origin.yMin() + origin.yMax()) // 2
                parts = list(via_boxes(via, x, y))
                cuts = [layer for layer, _ in parts if layer.startswith(("Via", "TopVia"))]
                for layer, rect in parts:
                    yield layer, rect, True, cuts
            else:
                layer = shape.getTechLayer().getName()
                yield layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False, []


def swire_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for layer, rect in via_boxes(via, x, y):
                    yield layer, rect
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placed_rect(inst, x0, y0, x1, y1):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    origin_x, origin_y = inst.getLocation()
    orient = str(inst.getOrient())
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SectionError(f"{inst.getName()} has orientation {orient}")
    return (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)


def inst_shapes(inst, layers):
    master = inst.getMaster()
    for box in master.getObstructions():
        if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
            yield (box.getTechLayer().getName(),
                   placed_rect(inst, box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        for layer, rect in iterm.getGeometries():
            if layer.getName() in layers:
                yield layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), net


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

def reserved_bands(block, tech, dbu):
    grid = block.findTrackGrid(tech.findLayer(RESERVED_LAYER))
    if grid is None:
        raise SectionError(f"no {RESERVED_LAYER} track grid")
    ys = sorted(set(grid.getGridY()))
    if len(ys) <= RESERVED_PERIOD:
        raise SectionError(f"{RESERVED_LAYER} has {len(ys)} tracks")
    pitches = {b - a for a, b in zip(ys, ys[1:])}
    if len(pitches) != 1:
        raise SectionError(f"{RESERVED_LAYER} tracks are not evenly spaced: {sorted(pitches)}")
    half = round(RESERVED_WIDTH_UM * dbu / 2)
    return ys, [(y - half, y + half) for y in ys[::RESERVED_PERIOD]]


def bands_touched(bands, y0, y1, clearance=0):
    first = 0
    last = len(bands)
    while first < last:
        middle = (first + last) // 2
        if bands[middle][1] + clearance <= y0:
            first = middle + 1
        else:
            last = middle
    touched = []
    while first < len(bands) and bands[first][0] - clearance < y1:
        touched.append(bands[first])
        first += 1
    return touched


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def signal_pin_count(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def is_diode(master):
    return master.getName().startswith("sg13g2_antenna")


def is_fill(master):
    return master.getType() == "CORE_SPACER"


def clock_trunks(block):
    clock_nets = {net.getName(): net for net in block.getNets() if net.getSigType() == "CLOCK"}
    if not clock_nets:
        raise SectionError("no clock nets are marked in the database (run after the clock tree)")
    trunks = []
    for net in clock_nets.values():
        # an antenna diode is no load: a trunk keeps its rule with diodes on it
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and not is_diode(iterm.getInst().getMaster())]
        if not loads:
            continue
        passes = True
        for iterm in loads:
            outputs = [o.getNet() for o in iterm.getInst().getITerms() if o.isOutputSignal()]
            if not any(n is not None and n.getName() in clock_nets for n in outputs):
                passes = False
                break
        if passes:
            trunks.append(net)
    return clock_nets, trunks


def trunk_section(block, tech, dbu, bands, lines):
    clock_nets, trunks = clock_trunks(block)
    required = {}
    for name in TRUNK_LAYERS:
        layer = tech.findLayer(name)
        required[name] = 2 * layer.getSpacing()
    lines.append(f"  clock nets                      {len(clock_nets)}")
    lines.append(f"  trunk nets                      {len(trunks)}")
    rule_nets = sum(1 for net in trunks if net.getNonDefaultRule() is not None
                    and net.getNonDefaultRule().getName() == TRUNK_RULE)
    lines.append(f"  trunk nets with {TRUNK_RULE}   {rule_nets}")

    trunk_shapes = []
    unrouted = []
    off_layer = []
    for net in trunks:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        cells = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        cells = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in cells]
        for layer, rect, is_via, cuts in wire_shapes(wire):
            if layer in TRUNK_LAYERS:
                trunk_shapes.append((net.getName(), layer, rect, is_via))
                continue
            if layer.startswith(("Via", "TopVia")):
                continue
            # pin access at a clock cell's pin
            if any(inside(rect, cell) for cell in cells):
                continue
            off_layer.append(f"{net.getName()} {layer} {fmt(rect, dbu)}")
    if unrouted:
        raise SectionError(f"{len(unrouted)} trunk nets have no wires (run on the routed database)")
    lines.append(f"  trunk shapes on Metal4/Metal5   {len(trunk_shapes)}")

    # index trunk shapes by bucket
    bucket = round(BUCKET_UM * dbu)
    index = defaultdict(list)
    for number, (_, layer, rect, _) in enumerate(trunk_shapes):
        for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
            for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                index[(layer, bx, by)].append(number)
    close = {}

    def neighbour(layer, rect, owner):
        if layer not in required:
            return
        reach = required[layer]
        for bx in range((rect[0] - reach) // bucket, (rect[2] + reach) // bucket + 1):
            for by in range((rect[1] - reach) // bucket, (rect[3] + reach) // bucket + 1):
                for number in index.get((layer, bx, by), ()):
                    name, _, trunk_rect, _ = trunk_shapes[number]
                    if owner == name:
                        continue
                    gap = distance(rect, trunk_rect)
                    if gap < reach:
                        if number not in close or gap < close[number][0]:
                            close[number] = (gap, owner)

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for layer, rect in swire_shapes(net):
                neighbour(layer, rect, net.getName())
            continue
        wire = net.getWire()
        if wire is not None:
            for layer, rect, _, _ in wire_shapes(wire):
                neighbour(layer, rect, net.getName())
        for layer, rect in swire_shapes(net):
            neighbour(layer, rect, net.getName())
    for inst in block.getInsts():
        for layer, rect, net in inst_shapes(inst, TRUNK_LAYERS):
            neighbour(layer, rect, net.getName() if net is not None else f"{inst.getName()} obstruction")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    neighbour(box.getTechLayer().getName(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax()), bterm.getNet().getName())

    # every reserved track counts as a 0.20 um wire of another net
    die = block.getDieArea()
    for number, (name, layer, rect, _) in enumerate(trunk_shapes):
        if layer != RESERVED_LAYER:
            continue
        for band in bands_touched(bands, rect[1], rect[3], required[layer]):
            gap = distance(rect, (die.xMin(), band[0], die.xMax(), band[1]))
            if gap < required[layer] and (number not in close or gap < close[number][0]):
                close[number] = (gap, "reserved track")

    spacing = []
    for number in sorted(close):
        name, layer, rect, _ = trunk_shapes[number]
        gap, owner = close[number]
        spacing.append(f"{name} {layer} {fmt(rect, dbu)} {gap / dbu:.3f} um from {owner}")
    return off_layer + spacing, len(off_layer), len(spacing)


def padding_section(block, dbu, lines):
    rows = list(block.getRows())
    if not rows:
        raise SectionError("no rows")
    site = rows[0].getSite().getWidth()
    gap_needed = PADDING_SITES * site
    by_row = defaultdict(list)
    padded = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or is_fill(master):
            continue
        if not inst.isPlaced():
            raise SectionError(f"{inst.getName()} is not placed")
        box = inst.getBBox()
        needs = signal_pin_count(master) >= PADDING_MIN_SIGNAL_PINS
        padded += needs
        by_row[box.yMin()].append((box.xMin(), box.xMax(), needs, inst.getName()))
    lines.append(f"  cells with padding              {padded}")
    violations = []
    for y, cells in by_row.items():
        cells.sort()
        for i, (x0, x1, needs, name) in enumerate(cells):
            if not needs:
                continue
            left = cells[i - 1] if i > 0 else None
            right = cells[i + 1] if i + 1 < len(cells) else None
            if left is not None and x0 - left[1] < gap_needed:
                violations.append(f"{name} at ({x0 / dbu:.3f}, {y / dbu:.3f}): {left[3]} "
                                  f"{(x0 - left[1]) / dbu:.3f} um to the left")
            elif right is not None and right[0] - x1 < gap_needed:
                violations.append(f"{name} at ({x0 / dbu:.3f}, {y / dbu:.3f}): {right[3]} "
                                  f"{(right[0] - x1) / dbu:.3f} um to the right")
    return violations


def reserved_section(block, tech, dbu, ys, bands, lines):
    die = block.getDieArea()
    layer = tech.findLayer(RESERVED_LAYER)
    obstructed = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == layer and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
            obstructed.add((box.yMin(), box.yMax()))
    missing = [band for band in bands if band not in obstructed]
    lines.append(f"  {RESERVED_LAYER} track pitch              {(ys[1] - ys[0]) / dbu:.3f} um")
    lines.append(f"  first track (index 0)           {ys[0] / dbu:.3f} um")
    lines.append(f"  reserved tracks                 {len(bands)} of {len(ys)}, every {RESERVED_PERIOD}th from index 0")
    lines.append(f"  reserved tracks not obstructed  {len(missing)}")

    # Before the clock tree there is no trunk, so no pin-access via is exempt.
    try:
        _, trunks = clock_trunks(block)
    except SectionError:
        trunks = []
        lines.append("  clock trunks                    none yet, so no pin-access exception applies")
    trunk_cells = {}
    for net in trunks:
        cells = []
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        trunk_cells[net.getName()] = cells

    violations = [f"reserved track at y = {(band[0] + band[1]) / 2 / dbu:.3f} um has no obstruction"
                  for band in missing]

    def check(owner, layer_name, rect, allowed_cells=()):
        if layer_name != RESERVED_LAYER:
            return
        if bands_touched(bands, rect[1], rect[3]):
            if any(inside(rect, cell) for cell in allowed_cells):
                return
            violations.append(f"{owner} {layer_name} {fmt(rect, dbu)}")

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for layer_name, rect, _, _ in wire_shapes(wire):
                check(net.getName(), layer_name, rect, trunk_cells.get(net.getName(), ()))
        for layer_name, rect in swire_shapes(net):
            check(net.getName(), layer_name, rect)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    check(f"pin {bterm.getName()}", box.getTechLayer().getName(),
                          (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        for layer_name, rect, _ in inst_shapes(inst, (RESERVED_LAYER,)):
            check(f"instance {inst.getName()}", layer_name, rect)
    return violations


def fmt(rect, dbu):
    return f"({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f})-({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f})"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit scripts/mfg_report.py DATABASE.odb REPORT", file=sys.stderr)
        return 2
    path, report = sys.argv[1], sys.argv[2]
    lines = [f"manufacturability report of {path}", ""]
    failed = False
    counts = {}
    try:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        tech = db.getTech()
        dbu = block.getDbUnitsPerMicron()
        ys, bands = reserved_bands(block, tech, dbu)
    except Exception as error:
        lines.append(f"cannot read the database: {error}")
        ys = bands = None
        block = None

    sections = [
        ("a", "clock trunk segments off Metal4/Metal5 or below double spacing",
         lambda: trunk_section(block, tech, dbu, bands, lines)),
        ("b", "padding violations", lambda: padding_section(block, dbu, lines)),
        ("c", "wires or vias on reserved tracks", lambda: reserved_section(block, tech, dbu, ys, bands, lines)),
    ]
    for key, title, run in sections:
        lines.append(f"({key}) {title}")
        if block is None:
            lines.append("  not computed")
            failed = True
            continue
        try:
            result = run()
        except Exception as error:
            lines.append(f"  not computed: {error}")
            failed = True
            continue
        if key == "a":
            items, off_layer, spacing = result
            lines.append(f"  off Metal4/Metal5               {off_layer}")
            lines.append(f"  below double spacing            {spacing}")
        else:
            items = result
        counts[key] = len(items)
        lines.append(f"  count                           {len(items)}")
        for item in items[:20]:
            lines.append(f"      {item}")
        if len(items) > 20:
            lines.append(f"      ... {len(items) - 20} more")
        lines.append("")
    summary = " ".join(f"{key}={counts.get(key, 'n/a')}" for key, _, _ in sections)
    if failed or any(counts.values()):
        lines.append(f"MFG FAIL {summary}")
        status = 1
    else:
        lines.append(f"MFG PASS {summary}")
        status = 0
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        with open(report, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"mfg_report: cannot write {report}: {error}", file=sys.stderr)
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
