# =============================================================================
# trunk_guard.py
# Routing blockages that keep other nets at the trunks' double spacing
# =============================================================================
# Run as: openroad -python -exit flow/trunk_guard.py DATABASE.odb GUARDS.txt
#
# The detailed router keeps a trunk's non-default spacing while it routes the
# trunk, but not while it routes another net beside a trunk that is already
# routed: other nets ended 0.22 to 0.36 um from 46 trunks (R10f). This writes,
# for every Metal4 and Metal5 shape of every trunk, a thin frame one minimum
# spacing outside the shape. Placed as routing blockages for the pass that
# routes the other nets, a frame holds them one more minimum spacing out, so
# at twice the layer's spacing from the trunk. Frame parts that come within a
# minimum spacing of any trunk shape, or touch a supply shape or a port pin,
# are cut away, so that no trunk, supply or port meets a blockage closer than
# the layer's own rule. The output lists one rectangle a line: layer x0 y0 x1
# y1 in database units.

import os
import sys
from collections import defaultdict

import odb

# the shape readers of the manufacturability report, so that the blockages
# and the report read a wire alike
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from mfg_report import swire_shapes, wire_shapes  # noqa: E402

TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_RULE = "MFG_CLOCK_TRUNK"
FRAME_UM = 0.02
BUCKET_UM = 5.0


def bloat(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(piece, cut):
    """piece minus cut, as up to four rectangles"""
    if not overlaps(piece, cut):
        return [piece]
    x0, y0, x1, y1 = piece
    parts = []
    if cut[1] > y0:
        parts.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        parts.append((x0, cut[3], x1, y1))
    middle_y0, middle_y1 = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        parts.append((x0, middle_y0, cut[0], middle_y1))
    if cut[2] < x1:
        parts.append((cut[2], middle_y0, x1, middle_y1))
    return [p for p in parts if p[2] > p[0] and p[3] > p[1]]


class Index:
    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)

    def add(self, layer, rect):
        b = self.bucket
        for bx in range(rect[0] // b, rect[2] // b + 1):
            for by in range(rect[1] // b, rect[3] // b + 1):
                self.cells[(layer, bx, by)].append(rect)

    def near(self, layer, rect):
        b = self.bucket
        seen = set()
        for bx in range(rect[0] // b, rect[2] // b + 1):
            for by in range(rect[1] // b, rect[3] // b + 1):
                for other in self.cells.get((layer, bx, by), ()):
                    if other not in seen:
                        seen.add(other)
                        yield other


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trunk_guard.py DATABASE.odb GUARDS.txt")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    frame = max(1, round(FRAME_UM * dbu))
    spacing = {name: tech.findLayer(name).getSpacing() for name in TRUNK_LAYERS}

    trunk_rects = set()
    trunks = 0
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != TRUNK_RULE:
            continue
        trunks += 1
        wire = net.getWire()
        if wire is None:
            sys.exit(f"trunk_guard: trunk {net.getName()} has no wire")
        for layer, rect, _, _ in wire_shapes(wire):
            if layer in TRUNK_LAYERS:
                trunk_rects.add((layer, rect))
    if not trunk_rects:
        sys.exit("trunk_guard: no trunk shape on Metal4 or Metal5")

    # what a frame must keep a spacing from (trunks) or must not touch
    # (supplies, port pins)
    keep = Index(round(BUCKET_UM * dbu))
    for layer, rect in sorted(trunk_rects):
        keep.add(layer, bloat(rect, spacing[layer]))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for layer, rect in swire_shapes(net):
                if layer in TRUNK_LAYERS:
                    keep.add(layer, bloat(rect, spacing[layer]))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in TRUNK_LAYERS:
                    keep.add(layer.getName(), bloat((box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                                    spacing[layer.getName()]))

    die = block.getDieArea()
    guards = set()
    for layer, rect in sorted(trunk_rects):
        inner = bloat(rect, spacing[layer])
        outer = bloat(inner, frame)
        pieces = [(outer[0], outer[1], outer[2], inner[1]), (outer[0], inner[3], outer[2], outer[3]),
                  (outer[0], inner[1], inner[0], inner[3]), (inner[2], inner[1], outer[2], inner[3])]
        for cut in keep.near(layer, outer):
            pieces = [part for piece in pieces for part in subtract(piece, cut)]
            if not pieces:
                break
        for piece in pieces:
            piece = (max(piece[0], die.xMin()), max(piece[1], die.yMin()),
                     min(piece[2], die.xMax()), min(piece[3], die.yMax()))
            if piece[2] > piece[0] and piece[3] > piece[1]:
                guards.add((layer, piece))

    with open(sys.argv[2], "w") as out:
        for layer, rect in sorted(guards):
            out.write(f"{layer} {rect[0]} {rect[1]} {rect[2]} {rect[3]}\n")
    print(f"trunk_guard: {trunks} trunks, {len(trunk_rects)} trunk shapes, {len(guards)} blockages")


main()
