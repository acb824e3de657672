#!/usr/bin/env python3
# ============================================================================
# mfg_rules.py
# Generates the manufacturability rules Tcl from the kit
# ============================================================================

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")

TRUNK_LAYERS = ("Metal4", "Metal5")
RESERVED_LAYER = "Metal5"
RESERVED_PERIOD = 4
RESERVED_WIDTH_UM = 0.20
SITE_NAME = "CoreSite"
PADDING_MIN_SIGNAL_PINS = 4


class KitError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def lef_statements(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error}")
    pending = []
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if words and words[0] == "END" and not pending:
            yield words
            continue
        for word in words:
            if word == ";":
                if pending:
                    yield pending
                pending = []
            else:
                pending.append(word)
    if pending:
        yield pending


def read_tech(path):
    layers = {}
    sites = {}
    current = None
    kind = None
    for words in lef_statements(path):
        if words[0] == "LAYER" and kind is None and len(words) >= 4 and words[2] == "TYPE":
            current = {"name": words[1], "type": words[3]}
            layers[words[1]] = current
            kind = "layer"
            words = words[4:]
        elif words[0] == "SITE" and kind is None and len(words) > 2:
            current = {"name": words[1]}
            sites[words[1]] = current
            kind = "site"
            words = words[2:]
        if kind is None or not words:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
            kind = None
            continue
        if kind == "layer":
            read_layer_statement(current, words)
        elif kind == "site" and words[0] == "SIZE":
            current["width"] = float(words[1])
            current["height"] = float(words[3])
    return layers, sites


def read_layer_statement(layer, words):
    key = words[0]
    if key in ("DIRECTION", "TYPE"):
        layer[key.lower()] = words[1]
    elif key in ("PITCH", "WIDTH", "OFFSET") and len(words) == 2:
        layer[key.lower()] = float(words[1])
    elif key == "SPACING" and len(words) == 2:
        layer["spacing"] = float(words[1])
    elif key == "SPACINGTABLE":
        # first WIDTH row, first column: spacing of minimum-width wires
        row = words.index("WIDTH")
        layer.setdefault("spacing", float(words[row + 2]))
    elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
        layer["dc_current"] = float(words[2])


def read_cells(path):
    masters = {}
    master = None
    pin = None
    for words in lef_statements(path):
        while words:
            key = words[0]
            if key == "MACRO" and master is None:
                master = {"name": words[1], "class": "", "pins": {}}
                masters[words[1]] = master
                words = words[2:]
                continue
            if master is None:
                break
            if key == "PIN" and pin is None:
                pin = {"name": words[1], "use": "SIGNAL", "direction": ""}
                master["pins"][words[1]] = pin
                words = words[2:]
                continue
            if key == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif pin is None and words[1] == master["name"]:
                    master = None
                words = words[2:]
                continue
            if pin is not None and key == "USE" and len(words) >= 2:
                pin["use"] = words[1]
            elif pin is not None and key == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1]
            elif pin is None and key == "CLASS":
                master["class"] = " ".join(words[1:])
            break
    return masters


def signal_pin_count(master):
    return sum(1 for pin in master["pins"].values()
               if pin["use"] not in ("POWER", "GROUND")
               and pin["direction"] in ("INPUT", "OUTPUT", "INOUT"))


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def derive(tech_path, cell_path):
    layers, sites = read_tech(tech_path)
    sites.update(read_tech(cell_path)[1])
    masters = read_cells(cell_path)
    if SITE_NAME not in sites:
        raise KitError(f"site {SITE_NAME} in neither LEF")
    for name in TRUNK_LAYERS:
        if "spacing" not in layers.get(name, {}):
            raise KitError(f"no spacing for {name} in {tech_path}")
    core = [m for m in masters.values() if m["class"] == "CORE"]
    if not core:
        raise KitError(f"no CORE masters in {cell_path}")
    padded = sorted(m["name"] for m in core if signal_pin_count(m) >= PADDING_MIN_SIGNAL_PINS)
    reserved = layers.get(RESERVED_LAYER, {})
    if reserved.get("direction") != "HORIZONTAL" or "pitch" not in reserved:
        raise KitError(f"{RESERVED_LAYER} is not a horizontal layer with a pitch in {tech_path}")
    return {
        "tech_lef": tech_path,
        "cell_lef": cell_path,
        "site_width": sites[SITE_NAME]["width"],
        "core_masters": len(core),
        "padded": padded,
        "trunk_spacing": {name: 2 * layers[name]["spacing"] for name in TRUNK_LAYERS},
        "routing": [(name, layer["width"], layer["spacing"]) for name, layer in layers.items()
                    if layer.get("type") == "ROUTING" and "width" in layer and "spacing" in layer],
        "min_spacing": {name: layers[name]["spacing"] for name in TRUNK_LAYERS},
        "reserved_pitch": reserved["pitch"],
    }


def tcl_list(names, indent):
    lines = []
    line = indent
    for name in names:
        if len(line) + len(name) + 1 > 78:
            lines.append(line.rstrip())
            line = indent
        line += name + " "
    lines.append(line.rstrip())
    return " \\\n".join(lines)


def render(rules, generator):
    spacing = rules["trunk_spacing"]
    ndr_spacing = " ".join(f"{name} {spacing.get(name, minimum):.3f}" for name, _, minimum in rules["routing"])
    ndr_width = " ".join(f"{name} {width:.3f}" for name, width, _ in rules["routing"])
    trunk_range = f"{TRUNK_LAYERS[0]}-{TRUNK_LAYERS[-1]}"
    return TEMPLATE.format(
        generator=generator,
        tech_lef=rules["tech_lef"],
        cell_lef=rules["cell_lef"],
        padded_count=len(rules["padded"]),
        core_count=rules["core_masters"],
        padded=tcl_list(rules["padded"], "  "),
        site_width=rules["site_width"],
        ndr_spacing=ndr_spacing,
        ndr_width=ndr_width,
        trunk_layers=" ".join(TRUNK_LAYERS),
        trunk_range=trunk_range,
        reserved_layer=RESERVED_LAYER,
        reserved_period=RESERVED_PERIOD,
        reserved_width=RESERVED_WIDTH_UM,
        lef_pitch=rules["reserved_pitch"],
        min_padding_pins=PADDING_MIN_SIGNAL_PINS,
    )


TEMPLATE = r"""# ============================================================================
# mfg_rules.tcl
# Manufacturability rules, generated by {generator}
# ============================================================================
# Generated from {tech_lef}
# and {cell_lef}. Do not edit: run the generator.

# ----------------------------------------------------------------------------
# Placement padding
# ----------------------------------------------------------------------------

# {padded_count} of {core_count} core masters have {min_padding_pins} or more signal pins
set ::mfg_padded_masters {{
{padded}
}}
set ::mfg_site_width_um {site_width}

proc mfg_apply_placement_padding {{}} {{
  set present {{}}
  foreach name $::mfg_padded_masters {{
    if {{[[ord::get_db] findMaster $name] ne "NULL"}} {{
      lappend present $name
    }}
  }}
  set_placement_padding -masters $present -left 1 -right 1
}}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

set ::mfg_trunk_ndr        MFG_CLOCK_TRUNK
# Double spacing on the trunk layers, the technology's minimum elsewhere
set ::mfg_trunk_spacing    {{{ndr_spacing}}}
set ::mfg_trunk_width      {{{ndr_width}}}
set ::mfg_trunk_layers     {{{trunk_layers}}}
set ::mfg_trunk_range      {trunk_range}

# A trunk is a clock net whose every load passes the clock on (buffer,
# inverter or clock gate). Nets that reach a register or SRAM clock pin are
# leaves and route on the signal layers.
proc mfg_clock_trunk_nets {{}} {{
  set clock_nets [sta::find_all_clk_nets]
  set is_clock [dict create]
  foreach net $clock_nets {{
    dict set is_clock [$net getName] 1
  }}
  set trunks {{}}
  foreach net $clock_nets {{
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {{
      if {{![$iterm isInputSignal]}} {{
        continue
      }}
      incr loads
      set passes 0
      foreach output [[$iterm getInst] getITerms] {{
        set next [$output getNet]
        if {{[$output isOutputSignal] && $next ne "NULL" && [dict exists $is_clock [$next getName]]}} {{
          set passes 1
        }}
      }}
      if {{!$passes}} {{
        set leaf 1
        break
      }}
    }}
    if {{$loads > 0 && !$leaf}} {{
      lappend trunks $net
    }}
  }}
  return $trunks
}}

proc mfg_set_trunk_routing_layers {{}} {{
  set_routing_layers -clock $::mfg_trunk_range
}}

proc mfg_assign_clock_trunk_rules {{}} {{
  set block [ord::get_db_block]
  if {{[$block findNonDefaultRule $::mfg_trunk_ndr] eq "NULL"}} {{
    create_ndr -name $::mfg_trunk_ndr -spacing $::mfg_trunk_spacing -width $::mfg_trunk_width
  }}
  set rule [$block findNonDefaultRule $::mfg_trunk_ndr]
  set trunks [mfg_clock_trunk_nets]
  foreach net $trunks {{
    $net setSigType CLOCK
    $net setNonDefaultRule $rule
  }}
  mfg_set_trunk_routing_layers
  utl::info FLW 901 "Clock trunk rule $::mfg_trunk_ndr on [llength $trunks] nets, layers $::mfg_trunk_range."
  return [llength $trunks]
}}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Every {reserved_period}th {reserved_layer} track, counted from the first track of the
# block's own grid, stays clear for the chip's router. The technology pitch is
# {lef_pitch} um. The grid is read from the database, never assumed.
set ::mfg_reserved_layer   {reserved_layer}
set ::mfg_reserved_period  {reserved_period}
set ::mfg_reserved_width   {reserved_width}

proc mfg_reserved_track_ys {{}} {{
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::mfg_reserved_layer]
  set grid [$block findTrackGrid $layer]
  if {{$grid eq "NULL"}} {{
    utl::error FLW 902 "No $::mfg_reserved_layer track grid: make the tracks first."
  }}
  set ys [lsort -integer -unique [$grid getGridY]]
  if {{[llength $ys] < 2}} {{
    utl::error FLW 903 "$::mfg_reserved_layer has no horizontal tracks."
  }}
  set reserved {{}}
  for {{set i 0}} {{$i < [llength $ys]}} {{incr i $::mfg_reserved_period}} {{
    lappend reserved [lindex $ys $i]
  }}
  return $reserved
}}

proc mfg_reserve_metal5_tracks {{}} {{
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::mfg_reserved_layer]
  set die [$block getDieArea]
  set half [expr {{round($::mfg_reserved_width * [$block getDbUnitsPerMicron] / 2.0)}}]
  set count 0
  foreach y [mfg_reserved_track_ys] {{
    odb::dbObstruction_create $block $layer [$die xMin] [expr {{$y - $half}}] [$die xMax] [expr {{$y + $half}}]
    incr count
  }}
  set ys [mfg_reserved_track_ys]
  set dbu [$block getDbUnitsPerMicron]
  set period [expr {{([lindex $ys 1] - [lindex $ys 0]) / double($dbu)}}]
  utl::info FLW 904 [format "Reserved %d %s tracks, first at y = %.3f um, period %.3f um." \
    $count $::mfg_reserved_layer [expr {{[lindex $ys 0] / double($dbu)}}] $period]
  return $count
}}
"""


def main():
    parser = argparse.ArgumentParser(description="Generate the manufacturability rules Tcl.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--cell-lef", default=CELL_LEF)
    args = parser.parse_args()
    try:
        rules = derive(args.tech_lef, args.cell_lef)
    except KitError as error:
        print(f"mfg_rules: {error}", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "mfg_rules.tcl")
    with open(path, "w") as handle:
        handle.write(render(rules, "flow/mfg/mfg_rules.py"))
    print(f"mfg_rules: {path}: {len(rules['padded'])} padded masters, "
          f"trunk spacing {rules['trunk_spacing']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
