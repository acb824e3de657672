#!/usr/bin/env python3
# =============================================================================
# check_handoff_lef.py
# Reserved Metal5 tracks open in a block LEF
# =============================================================================

import argparse
import sys

TRACK_KEYS = ("layer", "pitch", "first", "period", "width")
GEOMETRY_SECTIONS = ("PORT", "OBS")


class LefError(Exception):
    pass


def fail(message, status=2):
    print(f"check_handoff_lef: FAIL: {message}")
    sys.exit(status)


# -----------------------------------------------------------------------------
# Track facts
# -----------------------------------------------------------------------------

def read_tracks(path):
    facts = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"track file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in TRACK_KEYS:
            fail(f"{path}:{number}: unparsed line")
        facts[fields[0]] = fields[1]
    return facts


def track_facts(arguments):
    facts = read_tracks(arguments.tracks) if arguments.tracks else {}
    for key in TRACK_KEYS:
        value = getattr(arguments, key)
        if value is not None:
            facts[key] = value
    missing = [key for key in TRACK_KEYS if key not in facts]
    if missing:
        fail("track facts missing: " + ", ".join(missing))
    try:
        result = {
            "layer": facts["layer"],
            "pitch": float(facts["pitch"]),
            "first": float(facts["first"]),
            "period": int(facts["period"]),
            "width": float(facts["width"]),
        }
    except ValueError as error:
        fail(f"track facts: {error}")
    if result["pitch"] <= 0 or result["period"] < 1 or result["width"] <= 0:
        fail("track facts: pitch, period and width must be positive")
    return result


def read_spacing(path, layer):
    """The layer's spacing rule from the technology LEF: widths, run lengths
    and the spacing of each (width, run length) pair, in um."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"technology LEF {path}: {error.strerror}")
    words = []
    inside = False
    for line in text.splitlines():
        fields = line.split("#", 1)[0].replace(";", " ; ").split()
        if fields[:2] == ["LAYER", layer] and len(fields) == 2:
            inside = True
        elif inside and fields[:2] == ["END", layer]:
            break
        elif inside:
            words.extend(fields)
    if not words:
        fail(f"technology LEF {path}: no LAYER {layer}")
    try:
        if "SPACINGTABLE" in words:
            table = words[words.index("SPACINGTABLE") + 1:]
            table = table[:table.index(";")]
            if table[0] != "PARALLELRUNLENGTH":
                fail(f"technology LEF {path}: {layer} SPACINGTABLE {table[0]} is not read")
            rows = " ".join(table[1:]).split("WIDTH")
            lengths = [float(value) for value in rows[0].split()]
            widths, values = [], []
            for row in rows[1:]:
                numbers = [float(value) for value in row.split()]
                if len(numbers) != len(lengths) + 1:
                    fail(f"technology LEF {path}: {layer} SPACINGTABLE row of the wrong length")
                widths.append(numbers[0])
                values.append(numbers[1:])
            if not widths:
                fail(f"technology LEF {path}: {layer} SPACINGTABLE without rows")
            return widths, lengths, values
        plain = [float(words[index + 1]) for index in range(len(words) - 2)
                 if words[index] == "SPACING" and words[index + 2] == ";"]
    except ValueError as error:
        fail(f"technology LEF {path}: {layer} spacing: {error}")
    if not plain:
        fail(f"technology LEF {path}: {layer} has no spacing rule")
    return [0.0], [0.0], [[min(plain)]]


def spacing_for(rule, width, length):
    """A row or column applies above its own width or run length; the first
    applies always."""
    widths, lengths, values = rule
    row = max([0] + [index for index, value in enumerate(widths) if width > value])
    column = max([0] + [index for index, value in enumerate(lengths) if length > value])
    return values[row][column]


# -----------------------------------------------------------------------------
# LEF reading
# -----------------------------------------------------------------------------

def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            for word in line.split():
                yield number, word


class Reader:
    def __init__(self, path):
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        try:
            self.line, word = next(self.stream)
        except StopIteration:
            raise LefError("unexpected end of file")
        return word

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"line {self.line}: number expected, read '{word}'")


def read_geometry(reader, section, layer, shapes):
    """Rectangles of one PORT or OBS on the checked layer, until its END."""
    current = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement(word)
        keyword = words[0]
        if keyword == "LAYER":
            if len(words) < 2:
                raise LefError(f"line {reader.line}: LAYER without a name")
            current = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if current is None:
                raise LefError(f"line {reader.line}: {keyword} before any LAYER")
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if "ITERATE" in values:
                raise LefError(f"line {reader.line}: ITERATE is not read")
            points = [reader.number(value) for value in values]
            if keyword == "RECT" and len(points) != 4:
                raise LefError(f"line {reader.line}: RECT needs four numbers")
            if keyword == "POLYGON" and (len(points) < 6 or len(points) % 2):
                raise LefError(f"line {reader.line}: POLYGON needs three or more points")
            if current == layer:
                xs, ys = points[0::2], points[1::2]
                # A polygon is taken as its bounding box, which can only add
                # overlaps, never hide one.
                shapes.append((section, reader.line, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("WIDTH", "CLASS"):
            pass
        else:
            raise LefError(f"line {reader.line}: {keyword} in {section} is not read")


def read_macro(reader, name, layer):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "obs": False, "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                raise LefError(f"line {reader.line}: END {end} inside MACRO {name}")
            return macro
        if word == "PIN":
            pin = reader.next()
            while True:
                inner = reader.next()
                if inner == "END":
                    if reader.next() != pin:
                        raise LefError(f"line {reader.line}: PIN {pin} not closed by its name")
                    break
                if inner == "PORT":
                    read_geometry(reader, "PIN " + pin, layer, macro["shapes"])
                else:
                    reader.statement(inner)
        elif word == "OBS":
            macro["obs"] = True
            read_geometry(reader, "OBS", layer, macro["shapes"])
        else:
            words = reader.statement(word)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {reader.line}: SIZE w BY h expected")
                macro["size"] = (reader.number(words[1]), reader.number(words[3]))
            elif words[0] == "ORIGIN":
                if len(words) != 3:
                    raise LefError(f"line {reader.line}: ORIGIN x y expected")
                macro["origin"] = (reader.number(words[1]), reader.number(words[2]))


def read_lef(path, layer):
    reader = Reader(path)
    units = 1000
    macros = []
    while True:
        try:
            word = reader.next()
        except LefError:
            break
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next(), layer))
        elif word == "UNITS":
            while True:
                inner = reader.next()
                if inner == "END":
                    reader.next()
                    break
                words = reader.statement(inner)
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    units = int(reader.number(words[2]))
        elif word == "END":
            if reader.next() != "LIBRARY":
                raise LefError(f"line {reader.line}: END outside of a MACRO")
        elif word in ("PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "SPACING",
                      "NONDEFAULTRULE"):
            raise LefError(f"line {reader.line}: {word} section in a block LEF is not read")
        else:
            reader.statement(word)
    return units, macros


# -----------------------------------------------------------------------------
# Reserved tracks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Fail when a shape on the reserved layer of a block LEF covers a reserved track.")
    parser.add_argument("lef", help="block LEF")
    parser.add_argument("--tracks", help="track facts written by flow/views.tcl (reserved_tracks.txt)")
    parser.add_argument("--macro", help="macro to check, when the LEF holds several")
    parser.add_argument("--layer", help="reserved layer")
    parser.add_argument("--pitch", help="track pitch in um")
    parser.add_argument("--first", help="y of track index 0 in um")
    parser.add_argument("--period", help="every Nth track from index 0 is reserved")
    parser.add_argument("--width", help="width of the reserved band in um")
    parser.add_argument("--keep-spacing", metavar="TECH_LEF",
                        help="require each shape to keep its spacing from every band, "
                             "by the layer's rule in TECH_LEF")
    parser.add_argument("--show", type=int, default=10, help="overlaps to list")
    arguments = parser.parse_args()
    facts = track_facts(arguments)
    layer = facts["layer"]

    try:
        units, macros = read_lef(arguments.lef, layer)
    except OSError as error:
        fail(f"{arguments.lef}: {error.strerror}")
    except LefError as error:
        fail(f"{arguments.lef}: {error}")
    if arguments.macro:
        macros = [macro for macro in macros if macro["name"] == arguments.macro]
    if not macros:
        fail(f"{arguments.lef}: no MACRO" + (f" {arguments.macro}" if arguments.macro else ""))
    if len(macros) > 1:
        fail(f"{arguments.lef}: {len(macros)} macros, name one with --macro")
    macro = macros[0]
    if macro["size"] is None:
        fail(f"{arguments.lef}: MACRO {macro['name']} has no SIZE")
    if not macro["obs"]:
        fail(f"{arguments.lef}: MACRO {macro['name']} has no OBS")

    # Integer database units from here on
    def dbu(value):
        return round(value * units)

    width, height = (dbu(value) for value in macro["size"])
    origin_x, origin_y = (dbu(value) for value in macro["origin"])
    if width <= 0 or height <= 0:
        fail(f"{arguments.lef}: SIZE is not positive")
    rule = read_spacing(arguments.keep_spacing, layer) if arguments.keep_spacing else None
    half = dbu(facts["width"] / 2)
    reach = dbu(max(max(row) for row in rule[2])) if rule else 0
    first = dbu(facts["first"])
    step = dbu(facts["pitch"]) * facts["period"]
    tracks = [first + index * step for index in range((height + half - first) // step + 1)
              if first + index * step - half < height]
    if not tracks:
        fail("no reserved track lies within the block")

    overlaps = []
    blocked = set()
    for section, line, x1, y1, x2, y2 in macro["shapes"]:
        x1, x2 = dbu(x1) + origin_x, dbu(x2) + origin_x
        y1, y2 = dbu(y1) + origin_y, dbu(y2) + origin_y
        if x2 <= 0 or x1 >= width:
            continue
        # A band holds a chip wire of the band's width across the block, so
        # the run length is the shape's own length within the block.
        clear = 0
        if rule:
            shape_width = max(min(x2 - x1, y2 - y1), 2 * half) / units
            run = (min(x2, width) - max(x1, 0)) / units
            clear = dbu(spacing_for(rule, shape_width, run))
        for index in range(max(0, (y1 - half - reach - first) // step), len(tracks)):
            track = tracks[index]
            if track - half - clear >= y2:
                break
            if y1 < track + half + clear and y2 > track - half - clear:
                overlaps.append((section, line, x1, y1, x2, y2, index, track))
                blocked.add(index)

    band = f"band {2 * half / units:.3f} um" + (" and its spacing" if rule else "")
    shapes = len(macro["shapes"])
    pins = sum(1 for shape in macro["shapes"] if shape[0] != "OBS")
    print(f"check_handoff_lef: {arguments.lef}: MACRO {macro['name']} "
          f"{width / units:g} x {height / units:g} um")
    print(f"check_handoff_lef: {layer} tracks every {facts['period']} x {facts['pitch']:g} um "
          f"from y = {facts['first']:g} um, {band}")
    print(f"check_handoff_lef: {layer} rectangles {shapes} (OBS {shapes - pins}, PIN {pins}), "
          f"reserved tracks checked {len(tracks)}, overlaps {len(overlaps)}, "
          f"tracks blocked {len(blocked)}")
    for section, line, x1, y1, x2, y2, index, track in overlaps[:arguments.show]:
        print(f"check_handoff_lef: overlap: {section} line {line} "
              f"({x1 / units:g} {y1 / units:g} {x2 / units:g} {y2 / units:g}) "
              f"{'is within spacing of' if rule else 'covers'} track {index} at y = {track / units:g} um")
    if overlaps:
        print("check_handoff_lef: FAIL")
        return 1
    print("check_handoff_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
