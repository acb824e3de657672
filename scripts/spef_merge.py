#!/usr/bin/env python3
# ============================================================================
# spef_merge.py
# One SPEF from an extraction and an estimate: extracted nets where they hold
# ============================================================================
# Run as: python3 scripts/spef_merge.py EXTRACTED.spef ESTIMATED.spef NETS.txt OUT.spef
#
# ESTIMATED.spef is what estimate_parasitics -placement -spef_file writes for
# every net of the layout as it is now; EXTRACTED.spef is the sign-off
# command's extraction of the layout before the change; NETS.txt names the
# nets (as the database spells them) whose pins are still those that the
# extraction saw. OUT.spef is ESTIMATED.spef with the section of each listed
# net replaced by its extracted section, its name map references written out
# and its values brought to ESTIMATED.spef's units, so that one read_spef
# annotates every net (a read_spef drops the parasitics of each net that its
# file lacks). Names are compared without their escapes. A file without
# units, an extraction without a name map, a section without *END, or more
# than one listed net in a hundred without an extracted section fails.

import re
import sys

REF = re.compile(r"\*(\d+)")
UNITS = {"FF": 1e-3, "PF": 1.0, "OHM": 1e-3, "KOHM": 1.0}


def plain(name):
    return name.replace("\\", "")


def units(lines, path):
    found = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        for key in ("*C_UNIT", "*R_UNIT"):
            if line.startswith(key):
                _, value, unit = line.split()
                if unit.upper() not in UNITS:
                    raise SystemExit(f"spef_merge: {path}: unknown unit {unit}")
                found[key] = float(value) * UNITS[unit.upper()]
    if len(found) != 2:
        raise SystemExit(f"spef_merge: {path}: no *C_UNIT or *R_UNIT")
    return found["*C_UNIT"], found["*R_UNIT"]


def sections(lines, path):
    """Header lines, and each *D_NET section as (first token, lines)."""
    header, found, current = [], [], None
    for number, line in enumerate(lines, 1):
        if line.startswith("*D_NET"):
            if current is not None:
                raise SystemExit(f"spef_merge: {path}:{number}: *D_NET inside a section")
            current = (line.split()[1], [line])
            continue
        if current is None:
            header.append(line)
            continue
        current[1].append(line)
        if line.startswith("*END"):
            found.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"spef_merge: {path}: the section of {current[0]} has no *END")
    return header, found


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: spef_merge.py EXTRACTED.spef ESTIMATED.spef NETS.txt OUT.spef")
    extracted_path, estimated_path, listing, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    with open(extracted_path) as handle:
        extracted = handle.readlines()
    with open(estimated_path) as handle:
        estimated = handle.readlines()

    ext_c, ext_r = units(extracted, extracted_path)
    est_c, est_r = units(estimated, estimated_path)
    c_scale, r_scale = ext_c / est_c, ext_r / est_r

    names, in_map = {}, False
    for line in extracted:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line.strip():
                continue
            if not REF.match(line) or line.startswith("*D_NET"):
                break
            index, _, name = line.strip().partition(" ")
            names[index[1:]] = name
    if not names:
        raise SystemExit(f"spef_merge: {extracted_path} has no name map")

    def expand(token):
        return REF.sub(lambda m: names.get(m.group(1), m.group(0)), token)

    _, ext_sections = sections(extracted, extracted_path)
    replacement = {}
    for token, body in ext_sections:
        name = expand(token)
        if plain(name) not in wanted:
            continue
        out, block = [], None
        for line in body:
            fields = line.split()
            if line.startswith("*D_NET"):
                out.append(f"*D_NET {name} {float(fields[2]) * c_scale:.6g}\n")
            elif line.startswith(("*CAP", "*RES", "*CONN", "*INDUC")):
                block = fields[0]
                out.append(line)
            elif line.startswith(("*I ", "*P ")):
                fields[1] = expand(fields[1])
                out.append(" ".join(fields) + "\n")
            elif fields and fields[0].isdigit():
                nodes = [expand(f) for f in fields[1:-1]]
                scale = c_scale if block == "*CAP" else r_scale if block == "*RES" else None
                if scale is None:
                    raise SystemExit(f"spef_merge: {extracted_path}: a value outside *CAP and *RES in {name}")
                out.append(" ".join([fields[0]] + nodes + [f"{float(fields[-1]) * scale:.6g}"]) + "\n")
            elif line.startswith("*END") or not line.strip():
                out.append(line)
            else:
                raise SystemExit(f"spef_merge: {extracted_path}: unparsed line in {name}: {line!r}")
        replacement[plain(name)] = out

    missing = sorted(wanted - set(replacement))
    if not replacement or len(missing) * 100 > len(wanted):
        raise SystemExit(f"spef_merge: {len(missing)} of {len(wanted)} listed nets have no section in "
                         f"{extracted_path}: {missing[:5]}")

    header, est_sections = sections(estimated, estimated_path)
    taken = 0
    with open(target, "w") as handle:
        handle.writelines(header)
        for token, body in est_sections:
            key = plain(token)
            if key in replacement:
                handle.writelines(replacement[key])
                taken += 1
            else:
                handle.writelines(body)
    print(f"spef_merge: {taken} of {len(est_sections)} nets extracted, the others estimated, "
          f"in {target}; {len(missing)} listed nets without an extracted section")


if __name__ == "__main__":
    main()
