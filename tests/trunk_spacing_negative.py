# ============================================================================
# trunk_spacing_negative.py
# Plants trunk wires for the trunk spacing test
# ============================================================================
# Run as: openroad -python -exit tests/trunk_spacing_negative.py MODE ...
#   plant clean|planted|unguided IN.odb OUT.odb LIST
#   open DATABASE.odb LIST
#   wired DATABASE.odb NET

import os
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import mfg_report  # noqa: E402

# database units, 1000 per um
LAYERS = ("Metal4", "Metal5")
WIDTH = 200
GAP = 330
CLEARANCE = 1000
BUCKET = 5000


class Shapes:
    """Metal4 and Metal5 shapes by layer and bucket, with their owners."""

    def __init__(self):
        self.index = defaultdict(list)

    def add(self, layer, rect, owner):
        if layer not in LAYERS:
            return
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.index[(layer, bx, by)].append((rect, owner))

    def near(self, layer, rect, reach):
        found = []
        for bx in range((rect[0] - reach) // BUCKET, (rect[2] + reach) // BUCKET + 1):
            for by in range((rect[1] - reach) // BUCKET, (rect[3] + reach) // BUCKET + 1):
                for shape, owner in self.index.get((layer, bx, by), ()):
                    gap = mfg_report.distance(rect, shape)
                    if gap < reach:
                        found.append((gap, owner))
        return found

    def clear(self, layer, rect):
        return not self.near(layer, rect, CLEARANCE)


def existing_shapes(block):
    shapes = Shapes()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for layer, rect, _, _ in mfg_report.wire_shapes(wire):
                shapes.add(layer, rect, net.getName())
        for layer, rect in mfg_report.swire_shapes(net):
            shapes.add(layer, rect, net.getName())
    for inst in block.getInsts():
        for layer, rect, _ in mfg_report.inst_shapes(inst, LAYERS):
            shapes.add(layer, rect, inst.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    shapes.add(box.getTechLayer().getName(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax()), bterm.getName())
    return shapes


def span(x0, y0, x1, y1):
    """Rectangle of a wire of WIDTH along a centre line, ends extended."""
    half = WIDTH // 2
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def draw(net, layer, x0, y0, x1, y1, shapes, guided):
    if net.getWire() is not None:
        raise RuntimeError(f"{net.getName()} already has a wire")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x0, y0)
    encoder.addPoint(x1, y1)
    encoder.end()
    drawn = [(name, rect) for name, rect, _, _ in mfg_report.wire_shapes(net.getWire())]
    if drawn != [(layer.getName(), span(x0, y0, x1, y1))]:
        raise RuntimeError(f"{net.getName()} was drawn as {drawn}")
    shapes.add(layer.getName(), drawn[0][1], net.getName())
    if guided:
        odb.dbGuide.create(net, layer, layer, odb.Rect(*drawn[0][1]), False)


def sites(core, step_x, step_y, length):
    """Wire positions over the core, bottom row first."""
    x_first = core.xMin() + 2 * CLEARANCE
    y = core.yMin() + 2 * CLEARANCE
    while y + length + 2 * CLEARANCE < core.yMax():
        x = x_first
        while x + 2 * CLEARANCE < core.xMax():
            yield x, y
            x += step_x
        y += step_y


# ----------------------------------------------------------------------------
# Plants
# ----------------------------------------------------------------------------

def plant_pair(core, metal4, shapes, first, second, guided):
    """Two parallel 2 um Metal4 wires GAP apart, clear of all else."""
    pitch = WIDTH + GAP
    for x, y in sites(core, 4800, 4000, 2000):
        if shapes.clear("Metal4", span(x, y, x + pitch, y + 2000)):
            draw(first, metal4, x, y, x, y + 2000, shapes, guided)
            draw(second, metal4, x + pitch, y, x + pitch, y + 2000, shapes, guided)
            return
    raise RuntimeError("no room for a Metal4 pair")


def plant_supply(block, metal4, shapes, trunk, guided):
    """A Metal4 wire GAP from a supply pad, with no other neighbour."""
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "Metal4":
                    continue
                x = box.xMax() + GAP + WIDTH // 2
                rect = span(x, box.yMin() + WIDTH // 2, x, box.yMax() - WIDTH // 2)
                near = shapes.near("Metal4", rect, CLEARANCE)
                if near and {owner for _, owner in near} == {name} and min(gap for gap, _ in near) == GAP:
                    draw(trunk, metal4, x, rect[1] + WIDTH // 2, x, rect[3] - WIDTH // 2, shapes, guided)
                    return name
    raise RuntimeError("no supply pad with room for a trunk wire beside it")


def plant_reserved(core, metal5, bands, shapes, trunk, guided):
    """A 2 um Metal5 wire GAP above a reserved track, off the grid."""
    for band in bands:
        y = band[1] + GAP + WIDTH // 2
        if y - WIDTH < core.yMin() + 2 * CLEARANCE or y + 2 * CLEARANCE > core.yMax():
            continue
        for x in range(core.xMin() + 2 * CLEARANCE, core.xMax() - 4 * CLEARANCE, 4800):
            rect = span(x, y, x + 2000, y)
            if shapes.clear("Metal5", rect):
                draw(trunk, metal5, x, y, x + 2000, y, shapes, guided)
                return (band[0] + band[1]) // 2
    raise RuntimeError("no free Metal5 span beside a reserved track")


def plant_off_layer(core, metal2, shapes, trunk, guided):
    """A 1 um Metal2 wire, the trunk's only wire, outside its cells."""
    cells = [iterm.getInst().getBBox() for iterm in trunk.getITerms()]
    cells = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in cells]
    for x, y in sites(core, 4800, 4000, 1000):
        rect = span(x, y, x, y + 1000)
        if shapes.clear("Metal4", rect) and not any(mfg_report.overlaps(rect, cell) for cell in cells):
            draw(trunk, metal2, x, y, x, y + 1000, shapes, guided)
            return
    raise RuntimeError("no room for a Metal2 trunk wire")


# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

def plant(mode, source, target, listing):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    if dbu != 1000:
        raise RuntimeError(f"the plants are drawn at 1000 units per um, the database has {dbu}")
    core = block.getCoreArea()
    metal4 = tech.findLayer("Metal4")
    metal5 = tech.findLayer("Metal5")
    _, bands = mfg_report.reserved_bands(block, tech, dbu)
    clock_nets, trunks = mfg_report.clock_trunks(block)
    trunks = sorted(trunks, key=lambda net: net.getName())
    if len(trunks) < 7:
        raise RuntimeError(f"only {len(trunks)} trunk nets")
    if any(net.getWire() is not None for net in trunks):
        raise RuntimeError("trunks are routed already (use the clock tree database)")
    shapes = existing_shapes(block)
    guided = mode != "unguided"
    roles = []

    if mode != "clean":
        pair = trunks[:2]
        plant_pair(core, metal4, shapes, pair[0], pair[1], guided)
        roles += [("trunk_pair", pair[0]), ("trunk_pair", pair[1])]

        signal = next(net for net in sorted(block.getNets(), key=lambda net: net.getName())
                      if net.getSigType() == "SIGNAL" and not net.isSpecial() and net.getWire() is None
                      and net.getName() not in clock_nets and len(net.getITerms()) >= 2)
        plant_pair(core, metal4, shapes, trunks[2], signal, guided)
        roles += [("signal_pair", trunks[2]), ("signal", signal)]

        supply = plant_supply(block, metal4, shapes, trunks[3], guided)
        roles += [("supply_pair", trunks[3]), ("supply", block.findNet(supply))]

        track = plant_reserved(core, metal5, bands, shapes, trunks[4], guided)
        roles.append(("reserved_pair", trunks[4]))
        print(f"reserved track at y = {track / dbu:.3f} um")

        plant_off_layer(core, tech.findLayer("Metal2"), shapes, trunks[5], guided)
        roles.append(("off_layer", trunks[5]))
        trunks = trunks[6:]

    # 1 um stubs for the other trunks, since the report needs a wire on each
    positions = sites(core, 4800, 4000, 1000)
    for net in trunks:
        for x, y in positions:
            if shapes.clear("Metal4", span(x, y, x, y + 1000)):
                draw(net, metal4, x, y, x, y + 1000, shapes, guided)
                break
        else:
            raise RuntimeError("no room for the trunk stubs")

    with open(listing, "w") as handle:
        for role, net in roles:
            handle.write(f"{role} {net.getName()}\n")
    for role, net in roles:
        print(f"planted {role} {net.getName()}")
    print(f"{len(trunks)} trunk stubs, {mode}")
    odb.write_db(db, target)


def open_trunks(database, listing):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    _, trunks = mfg_report.clock_trunks(db.getChip().getBlock())
    with open(listing, "w") as handle:
        for name in sorted(net.getName() for net in trunks if net.getWire() is None):
            handle.write(name + "\n")


def wired(database, name):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    net = db.getChip().getBlock().findNet(name)
    if net is None:
        raise RuntimeError(f"no net {name}")
    print("wired" if net.getWire() is not None else "open")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "plant" and sys.argv[2] in ("clean", "planted", "unguided"):
        plant(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "open":
        open_trunks(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "wired":
        wired(*sys.argv[2:])
    else:
        print("usage: openroad -python -exit tests/trunk_spacing_negative.py "
              "plant clean|planted|unguided IN.odb OUT.odb LIST | open DATABASE.odb LIST "
              "| wired DATABASE.odb NET", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
