# ============================================================================
# pin_table.py
# Pin table of a block database for the integration notes
# ============================================================================
# Run as: openroad -python -exit scripts/pin_table.py DATABASE.odb [DOCUMENT]

import re
import sys
import textwrap
from collections import defaultdict

import odb

BEGIN_MARKER = ".. begin pin table"
END_MARKER = ".. end pin table"
COMMAND = "openroad -python -exit scripts/pin_table.py DATABASE.odb doc/integration.rst"
EDGE_ORDER = ("west", "east", "south", "north", "over", "inside")
DIRECTION = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"pin_table: no block in {path}")
    return chip.getBlock()


# Engines by the first scope of instance names (engine[2].u_engine... is 2)
def engine_count(block):
    engines = set()
    for inst in block.getInsts():
        match = re.match(r"^engine\\?\[(\d+)\\?\]\.", inst.getName())
        if match:
            engines.add(int(match.group(1)))
    return max(len(engines), 1)


def split_bus(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def edge_of(box, die):
    if box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
        return "over"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def along_edge(box, edge):
    if edge in ("west", "east"):
        return (box.yMin() + box.yMax()) // 2
    return (box.xMin() + box.xMax()) // 2


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A supply port is read as its straps over the full height. Its stubs at the
# north and south edges lie inside the straps and are passed over.
def read_pins(block):
    die = block.getDieArea()
    signal = []
    supply = []
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise SystemExit(f"pin_table: port {bterm.getName()} has no pin shape")
        kind = bterm.getSigType()
        if kind in ("POWER", "GROUND"):
            straps = {}
            for box in boxes:
                if edge_of(box, die) == "over":
                    straps[(box.xMin(), box.xMax())] = box
            for box in straps.values():
                supply.append((bterm.getName(), kind.lower(), box))
            continue
        if len(boxes) != 1:
            raise SystemExit(f"pin_table: port {bterm.getName()} has {len(boxes)} pin shapes")
        signal.append((bterm.getName(), DIRECTION.get(bterm.getIoType(), bterm.getIoType().lower()), boxes[0]))
    return signal, supply


# Buses are grouped by name, edge, layer and engine band, and a group is cut
# again wherever its pitch changes, so that every row has one pitch.
def group_rows(block, signal, supply):
    die = block.getDieArea()
    core = block.getCoreArea()
    engines = engine_count(block)
    band_height = (core.yMax() - core.yMin()) / engines

    groups = defaultdict(list)
    for name, direction, box in signal:
        base, index = split_bus(name)
        edge = edge_of(box, die)
        band = None
        if edge in ("west", "east"):
            band = min(max(int((along_edge(box, edge) - core.yMin()) // band_height), 0), engines - 1)
        key = (base, direction, edge, box.getTechLayer().getName(), band)
        groups[key].append((index, along_edge(box, edge), box))
    for name, direction, box in supply:
        key = (name, direction, "over", box.getTechLayer().getName(), None)
        groups[key].append((None, along_edge(box, "over"), box))

    rows = []
    for (base, direction, edge, layer, _), pins in groups.items():
        pins.sort(key=lambda pin: (pin[0] if pin[0] is not None else 0, pin[1]))
        run = [pins[0]]
        for pin in pins[1:]:
            pitch = run[1][1] - run[0][1] if len(run) > 1 else None
            if pitch is not None and pin[1] - run[-1][1] != pitch:
                rows.append(make_row(base, direction, edge, layer, run))
                run = []
            run.append(pin)
        rows.append(make_row(base, direction, edge, layer, run))
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["first"], row["ports"]))
    return rows, engines


def make_row(base, direction, edge, layer, run):
    indices = [pin[0] for pin in run]
    if indices[0] is None:
        ports = base
    elif len(run) == 1:
        ports = f"{base}[{indices[0]}]"
    else:
        ports = f"{base}[{indices[-1]}:{indices[0]}]"
    box = run[0][2]
    return {
        "ports": ports,
        "direction": direction,
        "edge": edge,
        "layer": layer,
        "count": len(run),
        "first": run[0][1],
        "last": run[-1][1],
        "pitch": run[1][1] - run[0][1] if len(run) > 1 else None,
        "size": (box.xMax() - box.xMin(), box.yMax() - box.yMin()),
    }


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def microns(value, units):
    if value is None:
        return "\\-"
    if (value * 100) % units == 0:
        return f"{value / units:.2f}"
    return f"{value / units:.3f}"


def signal_size_sentence(rows, units):
    sizes = set()
    for row in rows:
        if row["edge"] in ("west", "east"):
            sizes.add((row["size"][1], row["size"][0]))
        elif row["edge"] in ("south", "north"):
            sizes.add(row["size"])
    if len(sizes) != 1:
        return "The signal pins are not all of one size."
    width, depth = sizes.pop()
    return (f"Every signal pin is a rectangle {microns(width, units)} um wide along its edge "
            f"that reaches {microns(depth, units)} um into the block.")


def supply_sentence(rows, units):
    widths = sorted({row["size"][0] for row in rows if row["edge"] == "over"})
    if not widths:
        return "The database holds no supply pin over the block."
    width = " or ".join(microns(value, units) for value in widths)
    return (f"Supply pins are straps {width} um wide from the south to the north edge, "
            "located by their centre x.")


def render(block, rows, engines):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    signal_count = sum(row["count"] for row in rows if row["edge"] != "over")
    supply_names = " and ".join(sorted({row["ports"] for row in rows if row["edge"] == "over"}))
    die_size = f"{microns(die.xMax() - die.xMin(), units)} x {microns(die.yMax() - die.yMin(), units)} um"
    sentences = [
        f"This part is generated from the database by ``{COMMAND}``,",
        "so changes belong in the script rather than in the text.",
        f"Block ``{block.getName()}`` has {signal_count} signal pins and the supply pins {supply_names}",
        f"on a die of {die_size}, and its {engines} engine bands split the west and east rows.",
        "Positions are pin centres along the edge, y on the west and east edges and x on the south edge,",
        "and a bus row runs from its lowest bit (First) to its highest (Last).",
        signal_size_sentence(rows, units),
        supply_sentence(rows, units),
        "The pins are listed below.",
    ]

    header = ("Ports", "Dir", "Edge", "Layer", "Count", "First (um)", "Last (um)", "Pitch (um)")
    table = []
    for row in rows:
        table.append((row["ports"], row["direction"], row["edge"], row["layer"], str(row["count"]),
                      microns(row["first"], units), microns(row["last"], units),
                      microns(row["pitch"], units)))
    widths = [max(len(cells[column]) for cells in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    # Numbers right-aligned
    def line(cells, numbers=True):
        text = []
        for column, cell in enumerate(cells):
            if numbers and column >= 4:
                text.append(cell.rjust(widths[column]))
            else:
                text.append(cell.ljust(widths[column]))
        return "  ".join(text).rstrip()

    lines = textwrap.wrap(" ".join(sentences), 78, break_on_hyphens=False)
    lines += ["", rule, line(header, numbers=False), rule]
    lines += [line(cells) for cells in table]
    lines.append(rule)
    return lines


# ----------------------------------------------------------------------------
# Document update
# ----------------------------------------------------------------------------

def update_document(path, generated):
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        begin = lines.index(BEGIN_MARKER)
        end = lines.index(END_MARKER, begin)
    except ValueError:
        raise SystemExit(f"pin_table: {path} lacks the lines '{BEGIN_MARKER}' and '{END_MARKER}'")
    lines[begin + 1:end] = [""] + generated + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: openroad -python -exit scripts/pin_table.py DATABASE.odb [DOCUMENT]")
    block = open_block(sys.argv[1])
    signal, supply = read_pins(block)
    rows, engines = group_rows(block, signal, supply)
    generated = render(block, rows, engines)
    if len(sys.argv) == 3:
        update_document(sys.argv[2], generated)
        print(f"pin_table: {len(rows)} rows written to {sys.argv[2]}")
    else:
        print("\n".join(generated))


main()
