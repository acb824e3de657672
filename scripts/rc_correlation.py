#!/usr/bin/env python3
# =============================================================================
# rc_correlation.py
# Layer RC fitted to sign-off extraction
# =============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "rc_correlation.tcl")
PLATFORM_RC = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "setRC.tcl")

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
UNIT = {"FF": 1e-3, "PF": 1.0, "OHM": 1.0, "KOHM": 1e3}

# Sign-off's cut resistance (ohm) for the top vias, which carry no signal.
TOP_VIAS = {"TopVia1": 4.0, "TopVia2": 2.2}

# Net length classes (routed um) of the error tables
CLASSES = [(0, 30), (30, 100), (100, 300), (300, None)]


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    names = {}
    nets = {}
    c_scale = r_scale = 1.0
    section = None
    net = None
    cap = res = 0.0
    with open(path) as spef:
        for line in spef:
            if section == "res" and line[0] != "*":
                fields = line.split()
                if len(fields) >= 4:
                    res += float(fields[3]) * r_scale
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                cap = float(fields[2]) * c_scale
                res = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets[net] = (cap, res)
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][0] == "*":
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * UNIT[unit] * 1e3
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * UNIT[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
    return nets


def read_platform_rc(path):
    """set_layer_rc and set_wire_rc values of an RC file, in ohm and fF per um."""
    layers = {}
    wires = {}
    with open(path) as rc_file:
        for line in rc_file:
            fields = line.split()
            if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            index = 1
            while index < len(fields):
                if index + 1 < len(fields) and not fields[index + 1].startswith("-"):
                    options[fields[index]] = fields[index + 1]
                    index += 2
                else:
                    options[fields[index]] = ""
                    index += 1
            if options.get("-corner", "slow") != "slow":
                continue
            res = float(options["-resistance"]) * 1e3 if "-resistance" in options else None
            cap = float(options["-capacitance"]) * 1e3 if "-capacitance" in options else None
            if fields[0] == "set_layer_rc":
                layers[options.get("-layer") or options.get("-via")] = (res, cap)
            else:
                wires["clock" if "-clock" in options else "signal"] = (res, cap)
    return layers, wires


def read_routed(path):
    with open(path) as table:
        return {row["net"].replace("\\", ""): row for row in csv.DictReader(table, delimiter="\t")}


def read_endpoints(path):
    """Worst slack of each endpoint in an end report."""
    slacks = {}
    pattern = re.compile(r"^(\S+) \([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                name = match.group(1)
                slack = float(match.group(4))
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def read_paths(path):
    """Start, end, slack and the launch-side (pin, load, delay) rows of each path in a report."""
    paths = []
    current = None
    launch = False
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*Startpoint:\s*(\S+)", line)
            if match:
                current = {"start": match.group(1), "rows": []}
                paths.append(current)
                launch = True
                continue
            if current is None:
                continue
            match = re.match(r"\s*Endpoint:\s*(\S+)", line)
            if match:
                current["end"] = match.group(1)
                continue
            match = re.match(r"\s*(-?[\d.]+)\s+slack", line)
            if match:
                current["slack"] = float(match.group(1))
                current = None
                continue
            if "clock network delay" in line:
                current["launch" if launch else "capture"] = float(line.split()[0])
                continue
            if "data arrival time" in line:
                launch = False
                current.setdefault("arrival", float(line.split()[0]))
                continue
            # cap (output pins only), slew, delay, time, edge, pin, cell
            match = re.match(r"\s*((?:-?[\d.]+\s+)+)[\^v]\s+(\S+)\s+\(", line)
            if match and launch:
                numbers = [float(value) for value in match.group(1).split()]
                cap = numbers[0] if len(numbers) == 4 else None
                current["rows"].append((match.group(2), cap, numbers[-2], numbers[-1]))
    return [path for path in paths if "slack" in path]


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def session(step, database, out, log, **env):
    environment = dict(os.environ, STEP=step, ODB=database, OUT=out, **env)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", SESSION]
    print(f"rc_correlation: {step} on {os.path.basename(database)}", flush=True)
    with open(log, "w") as log_file:
        status = subprocess.call(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f"rc_correlation: session {step} failed, see {log}")


# -----------------------------------------------------------------------------
# Fits
# -----------------------------------------------------------------------------

def least_squares(features, target):
    """Least squares without intercept; a negative term is dropped and the rest refitted."""
    active = list(range(features.shape[1]))
    while True:
        solution, *_ = np.linalg.lstsq(features[:, active], target, rcond=None)
        if (solution >= 0).all():
            coefficients = np.zeros(features.shape[1])
            coefficients[active] = solution
            return coefficients
        del active[int(np.argmin(solution))]


def spread(error):
    """Percentiles of the relative error, and the mean of its magnitude."""
    p5, p25, p50, p75, p95 = np.percentile(error, [5, 25, 50, 75, 95])
    return p5, p25, p50, p75, p95, np.abs(error).mean()


def error_rows(label, estimate, reference, length, floor):
    """Rows of relative error for all nets over the floor and by length class."""
    rows = []
    keep = reference >= floor
    error = (estimate - reference) / np.where(keep, reference, 1.0)
    rows.append((label, "all", int(keep.sum()), estimate[keep].sum() / reference[keep].sum(), *spread(error[keep])))
    for low, high in CLASSES:
        select = keep & (length >= low)
        if high is not None:
            select &= length < high
        name = f"{low} to {high} um" if high else f"{low} um and over"
        if select.sum() > 0:
            rows.append((label, name, int(select.sum()),
                         estimate[select].sum() / reference[select].sum(), *spread(error[select])))
    return rows


def table(headers, rows):
    """An RST simple table."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in text)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)) for row in text]
    lines.append(rule)
    return "\n".join(lines)


def error_table(rows):
    headers = ["Estimate", "Nets", "Count", "Sum ratio", "P5", "P25", "Median", "P75", "P95", "Mean abs"]
    return table(headers, [(r[0], r[1], f"{r[2]:,}", f"{r[3]:.3f}", *(f"{v:+.2f}" for v in r[4:9]), f"{r[9]:.3f}")
                           for r in rows])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fit the flow's layer and wire RC to sign-off's extraction.")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--output", default=os.path.join(ROOT, "flow", "layer_rc.tcl"))
    parser.add_argument("--run", default="R08", help="run name for the generated header")
    parser.add_argument("--reuse", action="store_true", help="keep session outputs already in the work folder")
    arguments = parser.parse_args()

    results = os.path.join(arguments.build, "flow", "results", "ihp-sg13g2", "dpll_array", "base")
    global_db = os.path.join(results, "5_1_grt.odb")
    routed_db = os.path.join(results, "5_3_fillcell.odb")
    extraction = os.path.join(arguments.build, "eco", "base", "5_4_eco_func", "parasitics")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    sdc = os.path.join(ROOT, "constraints", "dpll_array.sdc")

    def run(step, database, tag, **env):
        out = os.path.join(work, tag)
        marker = {"routed": ".routed.tsv", "basis": ".unit_steiner_slow.spef", "estimate": ".global_slow.spef",
                  "placement": ".placement_slow.spef", "timing": ".paths.rpt" if "PATHS" in env else ".ends.rpt"}[step]
        if arguments.reuse and os.path.exists(out + marker):
            return out
        session(step, database, out, out + f".{step}.log", **env)
        return out

    # Sessions before the fit
    routed = read_routed(run("routed", routed_db, "fill") + ".routed.tsv")
    basis_out = run("basis", global_db, "grt", SDC=sdc)
    platform_out = run("estimate", global_db, "platform", RC=PLATFORM_RC)
    run("placement", global_db, "platform", RC=PLATFORM_RC, SDC=sdc)

    # Nets and features
    signoff = {corner: read_spef(os.path.join(extraction, f"{name}.spef")) for corner, name in CORNERS.items()}
    unit = {name: read_spef(f"{basis_out}.unit_{name}_slow.spef") for name in LAYERS + CUTS + ["Metal1", "steiner"]}
    groups = {}
    for kind in ("SIGNAL", "CLOCK"):
        names = [name for name, row in routed.items()
                 if row["type"] == kind and name in signoff["slow"] and name in unit["steiner"]]
        groups[kind] = {
            "names": names,
            # unit capacitance of 1 pF/um: fF read back are nm of wire
            "length": np.array([[unit[layer][name][0] / 1e3 for layer in LAYERS] for name in names]),
            "metal1": np.array([unit["Metal1"][name][0] / 1e3 for name in names]),
            "vias": np.array([[unit[cut][name][1] / 1e3 for cut in CUTS] for name in names]),
            # unit resistance of 1 kohm/um: ohm read back are nm of Steiner wire
            "steiner": np.array([unit["steiner"][name][1] / 1e3 for name in names]),
            "clock_wire": np.array([unit["steiner"][name][0] > 1.5 * unit["steiner"][name][1] for name in names]),
            "routed": np.array([[float(routed[name]["L_" + layer]) for layer in LAYERS] for name in names]),
            "cuts": np.array([[float(routed[name]["E_" + cut]) for cut in CUTS] for name in names]),
            "pins": np.array([float(routed[name]["pins"]) for name in names]),
        }
        for corner in CORNERS:
            groups[kind]["cap_" + corner] = np.array([signoff[corner][name][0] for name in names])
        groups[kind]["res"] = np.array([signoff["slow"][name][1] for name in names])
    signal = groups["SIGNAL"]
    clock = groups["CLOCK"]
    if signal["metal1"].sum() > 1.0:
        sys.exit("rc_correlation: the estimate has Metal1 wire, which the fit does not cover")

    # Estimator fit: per-layer C and R, and via R, on signal nets
    fit = {}
    for corner in CORNERS:
        fit["cap_" + corner] = least_squares(signal["length"], signal["cap_" + corner])
    via_fit = least_squares(np.hstack([signal["length"], signal["vias"]]), signal["res"])
    fit["res"], fit["via"] = via_fit[:len(LAYERS)], via_fit[len(LAYERS):]

    # Placement estimate: one wire value for the nets that the estimator takes
    # as clock nets, one for the rest
    wire = {}
    both = {key: np.concatenate([signal[key], clock[key]])
            for key in ("steiner", "clock_wire", "res", "cap_slow", "cap_fast")}
    for kind, select in (("signal", ~both["clock_wire"]), ("clock", both["clock_wire"])):
        steiner = both["steiner"][select]
        wire[kind] = {
            "nets": int(select.sum()),
            "res": steiner @ both["res"][select] / (steiner @ steiner),
            **{corner: steiner @ both["cap_" + corner][select] / (steiner @ steiner) for corner in CORNERS},
        }

    # Routed wire fit (reference): per-layer C with a per-pin part, per-layer R with per-cut via R
    routed_cap = least_squares(np.column_stack([signal["routed"], signal["pins"]]), signal["cap_slow"])
    routed_res = least_squares(np.hstack([signal["routed"], signal["cuts"]]), signal["res"])

    # Generated file
    platform_layers, platform_wires = read_platform_rc(PLATFORM_RC)
    lines = [
        "# " + "=" * 77,
        "# layer_rc.tcl",
        "# Layer and wire RC fitted to sign-off extraction",
        "# " + "=" * 77,
        "",
        "# Generated from run " + arguments.run + "'s databases by",
        "#   python3 scripts/rc_correlation.py --build " + arguments.build + " \\",
        "#     --work " + arguments.work,
        "# Do not edit by hand.",
        "# Units are the Liberty's: kohm and pF per um, kohm per via.",
        "# Source it after read_liberty with the corners slow and fast defined.",
        "",
        "# The values are fitted to the global-route estimate, not to the routed",
        "# wire. Metal2 also carries the estimate's pin stubs, so its capacitance lies",
        "# under the routed wire's, and the via resistance that the estimate misses",
        "# goes into the upper layers. Metal1 carries no wire in the estimate and",
        "# keeps the platform's values; the top vias take sign-off's cut resistance.",
    ]
    metal1_res, metal1_cap = platform_layers["Metal1"]
    for corner in CORNERS:
        lines += ["", "# " + "-" * 77, f"# {corner.capitalize()} corner", "# " + "-" * 77, ""]
        lines.append(f"set_layer_rc -corner {corner:4} -layer Metal1  "
                     f"-resistance {metal1_res / 1e3:.5e} -capacitance {metal1_cap / 1e3:.5e}")
        for index, layer in enumerate(LAYERS):
            lines.append(f"set_layer_rc -corner {corner:4} -layer {layer:7} "
                         f"-resistance {fit['res'][index] / 1e3:.5e} "
                         f"-capacitance {fit['cap_' + corner][index] / 1e3:.5e}")
        for index, cut in enumerate(CUTS):
            lines.append(f"set_layer_rc -corner {corner:4} -via   {cut:7} -resistance {fit['via'][index] / 1e3:.5e}")
        for cut, ohms in TOP_VIAS.items():
            lines.append(f"set_layer_rc -corner {corner:4} -via   {cut:7} -resistance {ohms / 1e3:.5e}")
        for kind in ("signal", "clock"):
            lines.append(f"set_wire_rc  -corner {corner:4} -{kind:6} "
                         f"-resistance {wire[kind]['res'] / 1e3:.5e} -capacitance {wire[kind][corner] / 1e3:.5e}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"rc_correlation: wrote {arguments.output}")

    # Sessions after the fit
    fitted_out = run("estimate", global_db, "fitted", RC=arguments.output)
    run("placement", global_db, "fitted", RC=arguments.output, SDC=sdc)
    reference_out = run("timing", global_db, "time_signoff", RC=PLATFORM_RC, SDC=sdc, PARASITICS=extraction)
    worst = sorted(read_paths(reference_out + ".worst.rpt"), key=lambda path: path["slack"])[:8]
    paths_file = os.path.join(work, "paths.txt")
    with open(paths_file, "w") as pairs:
        for path in worst:
            pairs.write(f"{path['start']}\t{path['end']}\n")
    timing_out = {
        "sign-off SPEF": reference_out,
        "platform estimate": run("timing", global_db, "time_platform", RC=PLATFORM_RC, SDC=sdc,
                                 PARASITICS="estimate", PATHS=paths_file),
        "fitted estimate": run("timing", global_db, "time_fitted", RC=arguments.output, SDC=sdc,
                               PARASITICS="estimate", PATHS=paths_file),
    }

    # Report
    report = []
    estimates = {
        "platform": (read_spef(platform_out + ".global_slow.spef"), read_spef(os.path.join(work, "platform.placement_slow.spef"))),
        "fitted": (read_spef(fitted_out + ".global_slow.spef"), read_spef(os.path.join(work, "fitted.placement_slow.spef"))),
    }

    report.append("Capacitance per layer (fF/um, slow corner)\n")
    rows = []
    for index, layer in enumerate(LAYERS):
        flow = platform_layers[layer][1]
        rows.append((layer, f"{flow:.4f}", f"{fit['cap_slow'][index]:.4f}", f"{fit['cap_slow'][index] / flow:.2f}",
                     f"{fit['cap_fast'][index]:.4f}", f"{routed_cap[index]:.4f}",
                     f"{signal['length'][:, index].sum() / 1e6:.3f}", f"{signal['routed'][:, index].sum() / 1e6:.3f}"))
    rows.append(("per pin (fF)", "", "", "", "", f"{routed_cap[len(LAYERS)]:.3f}", "", ""))
    report.append(table(["Layer", "Platform", "Fitted slow", "Ratio", "Fitted fast", "Routed fit",
                         "Estimate (m)", "Routed (m)"], rows))

    report.append("\nResistance per layer (ohm/um) and per via (ohm)\n")
    rows = []
    for index, layer in enumerate(LAYERS):
        flow = platform_layers[layer][0]
        rows.append((layer, f"{flow:.4f}", f"{fit['res'][index]:.4f}", f"{fit['res'][index] / flow:.2f}",
                     f"{routed_res[index]:.4f}"))
    for index, cut in enumerate(CUTS):
        flow = platform_layers[cut][0]
        rows.append((cut, f"{flow:.2f}", f"{fit['via'][index]:.2f}", f"{fit['via'][index] / flow:.2f}",
                     f"{routed_res[len(LAYERS) + index]:.2f}"))
    report.append(table(["Layer", "Platform", "Fitted", "Ratio", "Routed fit"], rows))

    report.append("\nWire RC of the placement estimate (ohm/um, fF/um)\n")
    rows = []
    for kind in ("signal", "clock"):
        res, cap = platform_wires[kind]
        rows.append((kind, f"{wire[kind]['nets']:,}", f"{res:.4f}", f"{wire[kind]['res']:.4f}",
                     f"{wire[kind]['res'] / res:.2f}",
                     f"{cap:.4f}", f"{wire[kind]['slow']:.4f}", f"{wire[kind]['slow'] / cap:.2f}",
                     f"{wire[kind]['fast']:.4f}"))
    report.append(table(["Nets", "Count", "R platform", "R fitted", "Ratio", "C platform", "C slow", "Ratio", "C fast"],
                        rows))

    for kind, group in (("Signal", signal), ("Clock", clock)):
        routed_length = group["routed"].sum(axis=1)
        for quantity, reference, column, floor in (("capacitance", group["cap_slow"], 0, 1.0),
                                                   ("resistance", group["res"], 1, 10.0)):
            rows = []
            # platform values are (resistance, capacitance); SPEF totals are (capacitance, resistance)
            platform_routed = (group["routed"] @ np.array([platform_layers[layer][1 - column] for layer in LAYERS]))
            if column == 1:
                platform_routed = platform_routed + group["cuts"] @ np.array([platform_layers[cut][0] for cut in CUTS])
            rows += error_rows("platform, routed wire", platform_routed, reference, routed_length, floor)
            for label, (global_spef, placement_spef) in estimates.items():
                values = np.array([global_spef[name][column] for name in group["names"]])
                rows += error_rows(f"{label}, global route", values, reference, routed_length, floor)
            for label, (global_spef, placement_spef) in estimates.items():
                values = np.array([placement_spef[name][column] for name in group["names"]])
                rows += error_rows(f"{label}, placement", values, reference, routed_length, floor)
            report.append(f"\n{kind} nets, {quantity}: (estimate - sign-off) / sign-off, slow corner, "
                          f"nets of {floor:g} {'fF' if column == 0 else 'ohm'} and more\n")
            report.append(error_table(rows))

    report.append("\nSetup at the slow corner, flow constraints, on 5_1_grt.odb\n")
    slacks = {label: read_endpoints(out + ".ends.rpt") for label, out in timing_out.items()}
    reference = slacks["sign-off SPEF"]
    rows = []
    for label, values in slacks.items():
        failing = [slack for slack in values.values() if slack < 0]
        common = [name for name in reference if name in values]
        difference = np.array([values[name] - reference[name] for name in common])
        rows.append((label, f"{min(values.values()):.3f}", f"{sum(failing):.2f}", len(failing),
                     f"{np.median(difference):+.3f}" if len(common) else "",
                     f"{np.abs(difference).mean():.3f}" if len(common) else "", len(common)))
    report.append(table(["Parasitics", "WNS (ns)", "TNS (ns)", "Failing", "Median vs SPEF", "Mean abs",
                         "Endpoints"], rows))

    paths = {label: read_paths(out + ".paths.rpt") for label, out in timing_out.items() if label != "sign-off SPEF"}
    paths["sign-off SPEF"] = worst
    report.append("\nWorst paths on sign-off's SPEF, the same start and end under each estimate\n")
    rows = []
    for index, path in enumerate(paths["sign-off SPEF"]):
        row = [path["end"], f"{path['slack']:.3f}"]
        for label in ("platform estimate", "fitted estimate"):
            other = [candidate for candidate in paths[label] if candidate["end"] == path["end"]]
            row.append(f"{other[0]['slack']:.3f}" if other else "")
        rows.append(row)
    report.append(table(["Endpoint", "SPEF", "Platform", "Fitted"], rows))

    if paths["sign-off SPEF"]:
        report.append("\nStages of the worst path (delay in ns; load in pF at output pins)\n")
        worst_path = paths["sign-off SPEF"][0]
        lookup = {}
        for label in paths:
            for path in paths[label]:
                if path["end"] == worst_path["end"]:
                    lookup[label] = {pin: (cap, delay) for pin, cap, delay, _ in path["rows"]}
        rows = []
        for pin, cap, delay, _ in worst_path["rows"]:
            row = [pin]
            for label in ("sign-off SPEF", "platform estimate", "fitted estimate"):
                other_cap, other_delay = lookup.get(label, {}).get(pin, (None, None))
                row.append("" if other_delay is None else f"{other_delay:.4f}")
                row.append("" if other_cap is None else f"{other_cap:.4f}")
            rows.append(row)
        report.append(table(["Pin", "SPEF delay", "SPEF load", "Platform delay", "Platform load",
                             "Fitted delay", "Fitted load"], rows))

    text = "\n".join(report) + "\n"
    with open(os.path.join(work, "summary.txt"), "w") as summary:
        summary.write(text)
    print(text)


if __name__ == "__main__":
    main()
