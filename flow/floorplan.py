#!/usr/bin/env python3
# =============================================================================
# floorplan.py
# Outline, bands, macros and pins of dpll_array
# =============================================================================

import argparse
import json
import math
import re
from pathlib import Path

# -----------------------------------------------------------------------------
# Technology grid
# -----------------------------------------------------------------------------

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42
RESERVED_PERIOD = 4 * TRACK_Y
MANUFACTURING_GRID = 0.005

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

UTILIZATION = 0.52
ASPECT = 1.5
STATE_RAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
HISTORY_RAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SPINE_WIDTH = 100.0
MACRO_HALO = 10.0
INGRESS_MIN = 40.0
EGRESS_MIN = 40.0
SPINE_DENSITY = 0.40
PIN_DEPTH = 0.80
PIN_WIDTH = 0.20
SOUTH_PIN_PITCH = 4 * SITE_WIDTH

# Margin between die and core, in whole rows up (18.90 um) and in whole sites
# across at 1.5 times that (28.32 um), so that the core corner sits on the
# site and row grids and die and core share the 1.5:1 ratio.
MARGIN_X = 59 * SITE_WIDTH
MARGIN_Y = 5 * ROW_HEIGHT

# Scan twin of each flop that synthesis can map to.
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def snap_near(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def um(value):
    return round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def read_cell_counts(stat_path):
    counts = {}
    for line in Path(stat_path).read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+(?:[0-9.eE+-]+\s+)?((?:sg13g2|RM_IHPSG13)\w+)\s*$", line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        raise SystemExit(f"floorplan: no cells read from {stat_path}")
    return counts


def read_tie_loads(netlist_path):
    text = Path(netlist_path).read_text()
    tie_nets = re.findall(r"sg13g2_tie(?:hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\(([^)\s]+)\s*\)", text)
    loads = 0
    for net in tie_nets:
        loads += len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) - 1
    return loads


def read_macro_size(lef_path, name):
    text = Path(lef_path).read_text()
    match = re.search(r"MACRO\s+" + name + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        raise SystemExit(f"floorplan: no SIZE for {name} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


# -----------------------------------------------------------------------------
# Derivation
# -----------------------------------------------------------------------------

def derive(counts, areas, tie_loads, macro_sizes, cell_area_override):
    engines = counts.get(STATE_RAM, 0)
    if engines == 0 or counts.get(HISTORY_RAM, 0) != engines:
        raise SystemExit("floorplan: expected one state RAM and one history RAM per engine")

    logic_cells = 0
    logic_area = 0.0
    flops = 0
    scan_extra = 0.0
    buffers = 0
    for cell, count in counts.items():
        if cell in (STATE_RAM, HISTORY_RAM):
            continue
        if cell.startswith("sg13g2_buf_"):
            buffers += count
            continue
        if cell not in areas:
            raise SystemExit(f"floorplan: no Liberty area for {cell}")
        logic_cells += count
        logic_area += count * areas[cell]
        if cell in SCAN_TWIN:
            flops += count
            scan_extra += count * (areas[SCAN_TWIN[cell]] - areas[cell])

    tie_area = areas["sg13g2_tiehi"]
    ties_added = max(tie_loads - counts.get("sg13g2_tiehi", 0) - counts.get("sg13g2_tielo", 0), 0)
    cell_area = logic_area + scan_extra + ties_added * tie_area
    if cell_area_override:
        cell_area = cell_area_override

    state_w, state_h = macro_sizes[STATE_RAM]
    history_w, history_h = macro_sizes[HISTORY_RAM]
    macro_area = engines * (state_w * state_h + history_w * history_h)
    core_target = (cell_area + macro_area) / UTILIZATION

    # Core height is a whole number of rows in each band, and the width a
    # whole number of sites, with the width as near 1.5 times the height as
    # those grids allow.
    height_ideal = math.sqrt(core_target / ASPECT)
    band_height = snap_near(height_ideal / engines, ROW_HEIGHT)
    core_h = engines * band_height
    core_w = snap_near(ASPECT * core_h, SITE_WIDTH)

    core_x0 = MARGIN_X
    core_y0 = MARGIN_Y
    die_w = um(core_w + 2 * MARGIN_X)
    die_h = snap_up(core_h + 2 * MARGIN_Y, TRACK_Y)

    spine_center = snap_near(core_x0 + core_w / 2, SITE_WIDTH, core_x0)
    spine_x0 = spine_center - SPINE_WIDTH / 2
    spine_x1 = spine_center + SPINE_WIDTH / 2

    state_x = snap_down(spine_x0 - state_w, SITE_WIDTH, core_x0)
    history_x = snap_up(spine_x1, SITE_WIDTH, core_x0)
    if state_x - core_x0 < INGRESS_MIN:
        raise SystemExit("floorplan: no room west of the state RAM for the ingress logic")
    if core_x0 + core_w - (history_x + history_w) < EGRESS_MIN:
        raise SystemExit("floorplan: no room east of the history RAM for the egress logic")
    if band_height < history_h + 2 * MACRO_HALO + 10 * ROW_HEIGHT:
        raise SystemExit("floorplan: band too short for the history RAM and its logic")

    bands = []
    for engine in range(engines):
        y0 = core_y0 + engine * band_height
        y1 = y0 + band_height
        state_y = snap_down(y1 - state_h, ROW_HEIGHT, core_y0)
        history_y = snap_down(y1 - history_h, ROW_HEIGHT, core_y0)
        bands.append({
            "engine": engine,
            "y0": um(y0),
            "y1": um(y1),
            "state_ram": [um(state_x), um(state_y)],
            "history_ram": [um(history_x), um(history_y)],
            "spine_blockage": [um(spine_x0), um(min(state_y, history_y) - MACRO_HALO),
                               um(spine_x1), um(y1)],
        })

    core_area = core_w * core_h
    return {
        "engines": engines,
        "logic_cells": logic_cells,
        "abc_buffers": buffers,
        "flops": flops,
        "logic_area_um2": round(logic_area, 1),
        "scan_extra_um2": round(scan_extra, 1),
        "ties_added": ties_added,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization_target": UTILIZATION,
        "utilization": round((cell_area + macro_area) / core_area, 4),
        "aspect": round(core_w / core_h, 4),
        "die": [0.0, 0.0, um(die_w), um(die_h)],
        "core": [um(core_x0), um(core_y0), um(core_x0 + core_w), um(core_y0 + core_h)],
        "band_height": um(band_height),
        "spine": [um(spine_x0), um(spine_x1)],
        "macro_halo": MACRO_HALO,
        "spine_density": SPINE_DENSITY,
        "state_ram": {"master": STATE_RAM, "size": list(macro_sizes[STATE_RAM])},
        "history_ram": {"master": HISTORY_RAM, "size": list(macro_sizes[HISTORY_RAM])},
        "bands": bands,
    }


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

def tcl_box(box):
    return "{" + " ".join(f"{value:.3f}" for value in box) + "}"


def write_tcl(plan, path):
    core = plan["core"]
    spine_center = (plan["spine"][0] + plan["spine"][1]) / 2
    lines = [
        "# " + "=" * 77,
        "# floorplan.tcl",
        "# Generated by flow/floorplan.py, do not edit",
        "# " + "=" * 77,
        "",
        f"set ::floorplan_engines {plan['engines']}",
        f"set ::floorplan_core {tcl_box(core)}",
        f"set ::floorplan_pin_size {{{PIN_WIDTH} {PIN_DEPTH}}}",
        "",
        "# Macros, one pair at the north edge of each band",
    ]
    for band in plan["bands"]:
        e = band["engine"]
        lines.append(f"place_engine_macro {STATE_RAM} {e} {tcl_box(band['state_ram'])}")
        lines.append(f"place_engine_macro {HISTORY_RAM} {e} {tcl_box(band['history_ram'])}")
    lines += ["", "# Spine beside the macro strips"]
    for band in plan["bands"]:
        lines.append(f"create_blockage -region {tcl_box(band['spine_blockage'])} "
                     f"-max_density {int(SPINE_DENSITY * 100)}")
    lines += ["", "# Lane pins, lane e inside band e"]
    for band in plan["bands"]:
        e = band["engine"]
        span = f"{band['y0'] + 2 * ROW_HEIGHT:.3f} {band['y1'] - 2 * ROW_HEIGHT:.3f}"
        lines.append(f"place_lane_pins west Metal3 {e} {{{span}}} {{ing_valid ing_index ing_coarse ing_thermo}}")
        lines.append(f"place_lane_pins east Metal3 {e} {{{span}}} {{egr_valid egr_index egr_freq lock_vector}}")
    first = plan["bands"][0]
    lines.append(f"place_edge_pins east Metal3 {first['y0'] + ROW_HEIGHT:.3f} {{irq}}")
    lines += [
        "",
        "# Clocks, resets, test and APB at the south end of the spine",
        f"place_south_pins {spine_center:.3f} {SOUTH_PIN_PITCH:.2f} Metal2 Metal4 {{clk pclk}} \\",
        "  {scan_in scan_en test_mode rst_n} {presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr scan_out}",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(plan, path):
    rows = [
        ("Engines", f"{plan['engines']}"),
        ("Logic cells, without ABC buffers", f"{plan['logic_cells']}"),
        ("Flops", f"{plan['flops']}"),
        ("Logic cell area", f"{plan['logic_area_um2']:.0f} um2"),
        ("Scan flop increase", f"{plan['scan_extra_um2']:.0f} um2"),
        ("Tie cells added at the floorplan", f"{plan['ties_added']}"),
        ("Standard-cell area", f"{plan['cell_area_um2']:.0f} um2"),
        ("Macro area", f"{plan['macro_area_um2']:.0f} um2"),
        ("Core", f"{plan['core'][2] - plan['core'][0]:.2f} x {plan['core'][3] - plan['core'][1]:.2f} um"),
        ("Die", f"{plan['die'][2]:.2f} x {plan['die'][3]:.2f} um"),
        ("Aspect ratio", f"{plan['aspect']:.3f}"),
        ("Utilization", f"{100 * plan['utilization']:.1f} %"),
        ("Band height", f"{plan['band_height']:.2f} um"),
    ]
    width = max(len(name) for name, _ in rows)
    value_width = max(len(value) for _, value in rows)
    rule = "=" * width + "  " + "=" * value_width
    lines = [rule, f"{'Quantity':<{width}}  Value", rule]
    lines += [f"{name:<{width}}  {value}" for name, value in rows]
    lines.append(rule)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the dpll_array floorplan")
    parser.add_argument("--stat", required=True, help="Yosys stat report of the netlist")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="standard-cell Liberty")
    parser.add_argument("--lef", required=True, nargs="+", help="macro LEF files")
    parser.add_argument("--cell-area", type=float, default=0.0,
                        help="frozen standard-cell area in um2, in place of the measured one")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    areas = read_liberty_areas(args.liberty)
    counts = read_cell_counts(args.stat)
    tie_loads = read_tie_loads(args.netlist)
    sizes = {}
    for name in (STATE_RAM, HISTORY_RAM):
        lef = next((p for p in args.lef if Path(p).stem == name), None)
        if lef is None:
            raise SystemExit(f"floorplan: no LEF given for {name}")
        sizes[name] = read_macro_size(lef, name)

    plan = derive(counts, areas, tie_loads, sizes, args.cell_area)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    write_tcl(plan, out / "floorplan.tcl")
    write_table(plan, out / "floorplan_table.rst")
    die = plan["die"]
    core = plan["core"]
    (out / "outline.mk").write_text(
        "# Generated by flow/floorplan.py, do not edit\n"
        f"export DIE_AREA  = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
    print((out / "floorplan_table.rst").read_text(), end="")


if __name__ == "__main__":
    main()
