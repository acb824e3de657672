#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Shift simulation through every scan chain
# =============================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = os.path.join(
    PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIB_DIR = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SHIFT_HALF_PERIOD_NS = 20

# Liberty gives the clock gates only a state table, which Yosys leaves out
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

# In shift every clock is driven in phase, resets and test mode held
HELD_INPUTS = {"rst_n": "1'b1", "presetn": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1"}
CLOCK_INPUTS = ("clk", "pclk")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
    return result.returncode


def require_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} not found")


def require_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} not found: {path}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def netlist_from_database(database, work, threads):
    require_tool("openroad")
    require_file(database, "database")
    netlist = os.path.join(work, "netlist.v")
    chains = os.path.join(work, "scan_chains.txt")
    script = os.path.join(work, "trace.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(database)}}}\n")
        out.write(f"source {{{os.path.join(ROOT, 'flow', 'scan_stitch.tcl')}}}\n")
        out.write(f"write_verilog {{{netlist}}}\n")
    environment = dict(os.environ, SCAN_CHAIN_FILE=chains, SCAN_TRACE_ONLY="1")
    log = os.path.join(work, "trace.log")
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads), script],
                              cwd=work, env=environment, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.isfile(netlist) or not os.path.isfile(chains):
        fail(f"chain trace of {database} failed, see {log}")
    return netlist, chains


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("flop", "lockup"):
                fail(f"{path}:{number}: unparsed line")
            chain, position, kind, _, name = fields
            chains.setdefault(int(chain), []).append((int(position), kind, name))
    if not chains:
        fail(f"{path} holds no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} skips a chain index: {sorted(chains)}")
    for index, elements in chains.items():
        elements.sort()
        if [position for position, _, _ in elements] != list(range(len(elements))):
            fail(f"chain {index} has a gap in its positions")
    return [[(kind, name) for _, kind, name in chains[index]] for index in sorted(chains)]


def read_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {top} not found in {netlist}")
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", match.group(1), re.M))
    return ports, used


def escaped(name):
    return "\\" + name.replace("\\", "") + " "


# -----------------------------------------------------------------------------
# Cell models and testbench
# -----------------------------------------------------------------------------

def write_models(work, used_cells):
    require_file(STDCELL_LIB, "standard-cell Liberty")
    models = os.path.join(work, "cells.v")
    sram_libs = []
    for cell in sorted(used_cells):
        if cell.startswith("RM_IHPSG13"):
            path = os.path.join(SRAM_LIB_DIR, f"{cell}_typ_1p20V_25C.lib")
            require_file(path, f"Liberty of {cell}")
            sram_libs.append(path)
    commands = [f"read_liberty -ignore_miss_func {STDCELL_LIB}"]
    commands += [f"read_liberty -lib {path}" for path in sram_libs]
    commands.append(f"write_verilog -noattr {models}")
    if sram_libs:
        commands.append(f"write_verilog -noattr -blackboxes {models}.stubs")
    log = os.path.join(work, "models.log")
    if run(["yosys", "-q", "-p", "; ".join(commands)], log, work, 600) != 0:
        fail(f"cell models not written, see {log}")
    with open(models, "a") as out:
        if sram_libs:
            with open(f"{models}.stubs") as stubs:
                out.write(stubs.read())
        out.write(CLOCK_GATE_MODELS)
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    missing = sorted(cell for cell in used_cells if cell not in defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return models


def write_testbench(work, top, ports, chains, cycles, seed):
    count = len(chains)
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    # A run of zeros and ones opens every pattern, so a stuck chain fails early
    for cycle in range(min(8, cycles)):
        for chain in range(count):
            pattern[cycle][chain] = (cycle // 2) % 2
    with open(os.path.join(work, "pattern.mem"), "w") as out:
        for bits in pattern:
            out.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    port_names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en") + CLOCK_INPUTS:
        if needed not in port_names:
            fail(f"port {needed} missing from the netlist")
    connections = []
    for direction, width, name in ports:
        if name in CLOCK_INPUTS:
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif name in HELD_INPUTS:
            connections.append(f".{name}({HELD_INPUTS[name]})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")

    lengths = [sum(1 for kind, _ in chain if kind == "flop") for chain in chains]
    lines = []
    lines.append("`timescale 1ns/1ps")
    lines.append("module scan_shift_tb;")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  logic clock = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire  [CHAINS-1:0] scan_out;")
    lines.append("  logic [CHAINS-1:0] pattern [0:CYCLES-1];")
    lines.append("  int errors [CHAINS];")
    lines.append("  int compared [CHAINS];")
    lines.append("  int edges;")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  function automatic void expect_bit(input int chain, input int position, input logic seen, input logic wanted);")
    lines.append("    compared[chain]++;")
    lines.append("    if (seen !== wanted) begin")
    lines.append("      if (errors[chain] < 5)")
    lines.append("        $display(\"chain %0d: position %0d after %0d edges holds %b, expected %b\", chain, position, edges, seen, wanted);")
    lines.append("      errors[chain]++;")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Every flop at the edge that fills its chain")
    lines.append("  function automatic void check_contents;")
    for index, chain in enumerate(chains):
        flops = [name for kind, name in chain if kind == "flop"]
        length = lengths[index]
        lines.append(f"    if (edges == {length}) begin")
        for position, name in enumerate(flops):
            lines.append(f"      expect_bit({index}, {position}, dut.{escaped(name)}.Q, "
                         f"pattern[{length - 1 - position}][{index}]);")
        lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"pattern.mem\", pattern);")
    lines.append("    for (edges = 0; edges < CYCLES; ) begin")
    lines.append("      scan_in = pattern[edges];")
    lines.append(f"      #{SHIFT_HALF_PERIOD_NS // 2} clock = 1'b1;")
    lines.append("      edges++;")
    lines.append(f"      #{SHIFT_HALF_PERIOD_NS} clock = 1'b0;")
    lines.append(f"      #{SHIFT_HALF_PERIOD_NS // 2};")
    lines.append("      check_contents();")
    for index, length in enumerate(lengths):
        lines.append(f"      if (edges >= {length}) expect_bit({index}, -1, scan_out[{index}], "
                     f"pattern[edges - {length}][{index}]);")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("      $display(\"RESULT chain %0d compared %0d errors %0d\", chain, compared[chain], errors[chain]);")
    lines.append("    $display(\"RESULT done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path, lengths


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database, traced for its chains and netlist")
    source.add_argument("--netlist", help="gate-level netlist, used with --chains")
    parser.add_argument("--chains", help="chain file written by flow/scan_stitch.tcl")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "shift"))
    parser.add_argument("--top", default="dpll_array")
    parser.add_argument("--expect-chains", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    require_tool("yosys")
    require_tool("verilator")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    if args.odb:
        netlist, chain_file = netlist_from_database(args.odb, work, args.threads)
    else:
        netlist, chain_file = args.netlist, args.chains
        require_file(netlist, "netlist")
        require_file(chain_file, "chain file")

    chains = read_chains(chain_file)
    if len(chains) != args.expect_chains:
        fail(f"{len(chains)} chains in {chain_file}, expected {args.expect_chains}")
    ports, used_cells = read_ports(netlist, args.top)
    models = write_models(work, used_cells)
    longest = max(sum(1 for kind, _ in chain if kind == "flop") for chain in chains)
    testbench, lengths = write_testbench(work, args.top, ports, chains, 2 * longest + 16, args.seed)

    # Build
    build_log = os.path.join(work, "verilator.log")
    command = ["verilator", "--binary", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--output-split", "4000", "--output-split-cfuncs", "500",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", os.path.join(work, "obj"), "-o", "scan_shift",
               models, os.path.abspath(netlist), testbench]
    if run(command, build_log, work, args.timeout) != 0:
        fail(f"Verilator build failed, see {build_log}")
    built = time.time()

    # Simulate
    sim_log = os.path.join(work, "simulation.log")
    code = run([os.path.join(work, "obj", "scan_shift")], sim_log, work, args.timeout)
    with open(sim_log) as handle:
        output = handle.read()
    results = re.findall(r"^RESULT chain (\d+) compared (\d+) errors (\d+)", output, re.M)
    if code != 0 or "RESULT done" not in output or len(results) != len(chains):
        fail(f"simulation did not finish, see {sim_log}")

    passed = failed = 0
    for chain, compared, errors in results:
        chain, compared, errors = int(chain), int(compared), int(errors)
        expected_compares = 2 * longest + 16 + 1
        state = "PASS"
        if errors or compared != expected_compares:
            state = "FAIL"
        print(f"chain {chain}: {lengths[chain]:5d} flops, {compared:6d} bits compared, "
              f"{errors:5d} errors  {state}")
        if state == "PASS":
            passed += 1
        else:
            failed += 1
    for line in output.splitlines():
        if line.startswith("chain "):
            print("  " + line)
    print(f"build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    print(f"scan_shift: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
