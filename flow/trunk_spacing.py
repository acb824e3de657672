# =============================================================================
# trunk_spacing.py
# Reopens trunks closer than the trunk rule's spacing to what only trunks
# can move
# =============================================================================
# Run as: openroad -python -exit flow/trunk_spacing.py DATABASE.odb MARKERS
#
# Runs after flow/trunk_reopen.tcl in each ECO round's trunk check. The
# router's checker holds nets with a non-default rule to the layer's own
# spacing, so a trunk that is closer than the trunk rule's double spacing to
# another trunk, to a supply net, to an obstruction or to a reserved track,
# but not closer than the layer's spacing, gives it no marker. The trunk
# shapes below double spacing are taken from the manufacturability report's
# count (a) (scripts/mfg_report.py), with the same measure. Every trunk in
# such a pair loses its wire, so that the next trunk pass routes it again,
# and its name is added to MARKERS, the list that trunk_reopen.tcl wrote.
# A pair with a signal net that is not a trunk is left to the route pass of
# the other nets. The database is written only when a trunk was reopened.

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import mfg_report  # noqa: E402

ITEM = re.compile(r"^(\S+) (Metal4|Metal5) \(\S+, \S+\)-\(\S+, \S+\) ([0-9.]+) um from (.+)$")


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit flow/trunk_spacing.py DATABASE.odb MARKERS", file=sys.stderr)
        return 2
    path, markers = sys.argv[1], sys.argv[2]
    if not os.path.isfile(markers):
        print(f"trunk_spacing: no marker list {markers}", file=sys.stderr)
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
    pairs = 0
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
    print(f"trunk_spacing: {spacing} trunk shapes below double spacing, {pairs} that only trunks can clear, "
          f"{len(opened)} trunks reopened ({len(new)} not already listed)")
    if not new:
        return 0
    for name in new:
        net = block.findNet(name)
        if len(net.getGuides()) == 0:
            print(f"trunk_spacing: trunk {name} has no guides", file=sys.stderr)
            return 1
        wire = net.getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    odb.write_db(db, path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
