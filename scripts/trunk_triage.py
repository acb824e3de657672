# ============================================================================
# trunk_triage.py
# Clock-trunk shapes off Metal4/Metal5, by net type and cause
# ============================================================================
# Run as: openroad -python -exit scripts/trunk_triage.py FINAL.odb [BEFORE_ECO.odb]

import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mfg_report import TRUNK_LAYERS, clock_trunks, inside, wire_shapes  # noqa: E402

NET_TYPES = (
    ("sram branch", re.compile(r"^(sram_align_|sram_clk_)")),
    ("balance buffer", re.compile(r"^clkbal_")),
    ("leaf-split copy", re.compile(r"^clksplit_")),
    ("tree builder", re.compile(r"^clknet_")),
)
NEAR_UM = 2.0


def net_type(net):
    name = net.getName()
    for label, pattern in NET_TYPES:
        if pattern.search(name):
            return label
    return "other"


def drives_gate(net):
    return any(iterm.isInputSignal() and "gcp" in iterm.getInst().getMaster().getName()
               for iterm in net.getITerms())


def signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple(sorted((layer, rect) for layer, rect, _, _ in wire_shapes(wire)))


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: openroad -python -exit scripts/trunk_triage.py FINAL.odb [BEFORE_ECO.odb]", file=sys.stderr)
        return 2
    block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    near = round(NEAR_UM * dbu)
    before = {}
    if len(sys.argv) == 3:
        earlier = load(sys.argv[2])
        _, trunks_before = clock_trunks(earlier)
        before = {net.getName(): signature(net) for net in trunks_before}

    _, trunks = clock_trunks(block)
    shapes_by = Counter()
    nets_by = Counter()
    spans = defaultdict(list)
    pins_by = Counter()
    pins_out = Counter()
    total = 0
    for net in trunks:
        wire = net.getWire()
        if wire is None:
            raise SystemExit(f"trunk_triage: {net.getName()} has no wires")
        boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        cells = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in boxes]
        shapes = list(wire_shapes(wire))
        upper = any(layer in TRUNK_LAYERS for layer, _, _, _ in shapes)
        off = [(layer, rect) for layer, rect, _, _ in shapes
               if layer not in TRUNK_LAYERS and not layer.startswith(("Via", "TopVia"))
               and not any(inside(rect, cell) for cell in cells)]

        kind = net_type(net)
        if drives_gate(net):
            kind += ", clock-gate input"
        changed = before and net.getName() in before and before[net.getName()] != signature(net)
        new = before and net.getName() not in before

        # pins whose own access leaves the cell
        for cell in cells:
            pins_by[kind] += 1
            if any(not inside(rect, cell) and inside(rect, grow(cell, near)) for _, rect in off):
                pins_out[kind] += 1
        if not off:
            continue
        if not upper:
            cause = "no Metal4/Metal5 wire (pins joined below Metal4)"
        elif all(any(inside(rect, grow(cell, near)) for cell in cells) for _, rect in off):
            cause = f"pin access jog within {NEAR_UM:g} um of the cell"
        else:
            cause = "Metal2/Metal3 run away from the cells"
        if new:
            cause += ", net added by the ECO"
        elif changed:
            cause += ", rerouted by the ECO"
        xs = [c[0] for c in cells] + [c[2] for c in cells]
        ys = [c[1] for c in cells] + [c[3] for c in cells]
        span = max(max(xs) - min(xs), max(ys) - min(ys)) / dbu
        shapes_by[(kind, cause)] += len(off)
        nets_by[(kind, cause)] += 1
        spans[(kind, cause)].append(span)
        total += len(off)

    print(f"trunk nets {len(trunks)}, shapes off {'/'.join(TRUNK_LAYERS)} {total}")
    print(f"{'net type':34s} {'cause':62s} {'nets':>6s} {'shapes':>7s} {'median span um':>15s}")
    for key in sorted(shapes_by, key=lambda k: -shapes_by[k]):
        values = sorted(spans[key])
        print(f"{key[0]:34s} {key[1]:62s} {nets_by[key]:6d} {shapes_by[key]:7d} {values[len(values) // 2]:15.1f}")
    print()
    print(f"{'net type':34s} {'pins':>7s} {'access leaving the cell':>24s}")
    for kind in sorted(pins_by):
        print(f"{kind:34s} {pins_by[kind]:7d} {pins_out[kind]:24d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
