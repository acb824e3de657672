# =============================================================================
# trunk_spacing.py
# Reopens trunks off the trunk layers or closer than the trunk rule's
# spacing to another shape
# =============================================================================
# Run as: openroad -python -exit flow/trunk_spacing.py DATABASE.odb MARKERS [SIGNALS]
#
# Runs after flow/trunk_reopen.tcl in each trunk check. The router's checker
# holds nets with a non-default rule to the layer's own spacing, so a trunk
# that is closer than the trunk rule's double spacing to another shape, but
# not closer than the layer's spacing, gives it no marker, and a trunk shape
# on Metal2 or Metal3 is no marker at all. The shapes are taken from the
# manufacturability report's count (a) (scripts/mfg_report.py), with the
# same measure. A trunk with a shape off Metal4 and Metal5, and every trunk
# in a pair below double spacing with another trunk, a supply net, an
# obstruction or a reserved track, loses its wire, so that the next trunk
# pass routes it again, and its name is added to MARKERS, the list that
# trunk_reopen.tcl wrote. A pair with a signal net that is not a trunk is
# left to the route pass of the other nets; with SIGNALS named, that net
# loses its wire and its name is added to SIGNALS, so that a route pass of
# the other nets routes it again beside the trunk's blockages. The database
# is written only when a net was reopened.

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import mfg_report  # noqa: E402

ITEM = re.compile(r"^(\S+) (Metal4|Metal5) \(\S+, \S+\)-\(\S+, \S+\) ([0-9.]+) um from (.+)$")
OFF_LAYER = re.compile(r"^(\S+) (Metal1|Metal2|Metal3|TopMetal1|TopMetal2) \(\S+, \S+\)-\(\S+, \S+\)$")
USAGE = "usage: openroad -python -exit flow/trunk_spacing.py DATABASE.odb MARKERS [SIGNALS]"


def main():
    if len(sys.argv) not in (3, 4):
        print(USAGE, file=sys.stderr)
        return 2
    path, markers = sys.argv[1], sys.argv[2]
    signals = sys.argv[3] if len(sys.argv) == 4 else None
    for listed_path in (markers, signals):
        if listed_path is not None and not os.path.isfile(listed_path):
            print(f"trunk_spacing: no marker list {listed_path}", file=sys.stderr)
            return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    _, bands = mfg_report.reserved_bands(block, tech, dbu)
    _, trunks = mfg_report.clock_trunks(block)
    trunk_names = {net.getName() for net in trunks}
    lines = []
    items, off_layer, spacing = mfg_report.trunk_section(block, tech, dbu, bands, lines)
    if len(items) != off_layer + spacing:
        print("trunk_spacing: the report's counts do not add up", file=sys.stderr)
        return 1

    opened = set()
    for item in items[:off_layer]:
        match = OFF_LAYER.match(item)
        if match is None:
            print(f"trunk_spacing: unparsed item: {item}", file=sys.stderr)
            return 1
        name = match.group(1)
        if name not in trunk_names:
            print(f"trunk_spacing: item names a net that is not a trunk: {item}", file=sys.stderr)
            return 1
        opened.add(name)
        print(f"trunk_spacing: off the trunk layers: {item}")
    off_layer_trunks = len(opened)

    pairs = 0
    signal_nets = set()
    for item in items[off_layer:]:
        match = ITEM.match(item)
        if match is None:
            print(f"trunk_spacing: unparsed item: {item}", file=sys.stderr)
            return 1
        name, layer, gap, owner = match.groups()
        if name not in trunk_names:
            print(f"trunk_spacing: item names a net that is not a trunk: {item}", file=sys.stderr)
            return 1
        if owner in trunk_names:
            names = {name, owner}
        else:
            net = block.findNet(owner)
            if net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                if signals is not None:
                    signal_nets.add(owner)
                    print(f"trunk_spacing: beside a signal net: {item}")
                continue
            names = {name}
        pairs += 1
        opened |= names
        print(f"trunk_spacing: {item}")

    with open(markers) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    new = sorted(opened - listed)
    with open(markers, "a") as handle:
        for name in new:
            handle.write(name + "\n")
    new_signals = []
    if signals is not None:
        with open(signals) as handle:
            listed_signals = {line.strip() for line in handle if line.strip()}
        new_signals = sorted(signal_nets - listed_signals)
        with open(signals, "a") as handle:
            for name in new_signals:
                handle.write(name + "\n")
    print(f"trunk_spacing: {off_layer} trunk shapes off Metal4/Metal5 on {off_layer_trunks} trunks, "
          f"{spacing} trunk shapes below double spacing, {pairs} that only trunks can clear, "
          f"{len(opened)} trunks reopened ({len(new)} not already listed), "
          f"{len(new_signals)} signal nets reopened")
    if not new and not new_signals:
        return 0
    for name in new + new_signals:
        net = block.findNet(name)
        if len(net.getGuides()) == 0:
            print(f"trunk_spacing: net {name} to reopen has no guides", file=sys.stderr)
            return 1
    for name in new + new_signals:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    odb.write_db(db, path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
