# Hartberg-DPLL reference-monitor array (`dpll_array`)

`dpll_array` is the reference-monitor DPLL array of a network-synchronizer
chip, implemented as one flat hard block on IHP SG13G2 at 115 MHz. Each
update engine runs a digital PLL for 12 timing references: TDC samples are
decoded to timestamps, compared with a numeric DCO model, and filtered by a
PI loop with a second integrator into 40-bit frequency words. Lock,
phase-jump and holdover-quality detectors drive a lock vector and an
interrupt, and a 32-bit APB3 slave on its own clock reaches every register
and SRAM. The block has three engines (36 references, six SRAMs), the
engine count that the sizing rule gives from the placed-cell count.

![Routed layout, run R12](runs/r12_routed.png)

The block is **not signed off**. The last complete `make signoff` from a
clean checkout (run R12, commit d06e70f, `runs/r12_signoff.rst`) rebuilt the
layout from RTL to GDS in one uninterrupted run and ran the full `signoff`
run, the views and the own checks. Setup (+0.022 ns at the slow corner),
hold (+0.020 ns at the fast corner), DRC, LVS, IR drop, electrical limits and every other
sign-off check pass except these, each in `signoff/pending` with its figure
and cause:

- clock-pin slew at the typical corner: 340 ps against 150 ps on 5 of
  6,508 clock pins, registers that the tree builder hung on five long
  branch nets of engine 2's multiplier, which as nets with a register load
  take no trunk rule (sign-off's `clocks` check);
- core skew of `clk` at the slow corner: 0.613 ns against 0.600 ns (own
  script `make skew` on sign-off's extraction; 0.419 ns typical, 0.339 ns
  fast), not yet traced;
- the own manufacturability report: a = 124 clock-trunk shapes (99 off
  Metal4 and Metal5, 25 below double spacing), b = 1 padding miss, c = 0.
  The route stage's own layout read a = 3, b = 8: trunks are routed first
  and alone on Metal4 and Metal5 with via ladders on their pins, held fixed,
  and the other nets are routed beside routing blockages that keep them at
  the trunks' double spacing (`doc/manufacturability.rst`). The rest came
  from the ECO rounds, which in R12 rerouted the trunks that they changed
  with every layer and without the blockages. Four attempts at (a) are
  recorded; the best layout figure is a = b = c = 0 on a route pass of its
  own (R12b).

R12's verdict also carries one item of the project's own making: the
pending row of the old electrical miss had nothing left under it, and
`signoff` fails a row under which nothing fails. The row is removed since.

The flow has changed since R12 at two of these causes, and no complete run
of the changed flow exists yet: the antenna rounds legalize their diodes
again under the placement padding (51cf9ac), and the ECO rounds hold the
trunks fixed and route the other nets beside trunk blockages (c11ed69),
as the route stage already did in R12. A start of the changed flow on 4
threads (R13, commit 51cf9ac, stopped in its first ECO round) read
a = 3, b = 0, c = 0 on its route stage's layout, and its first ECO round's
route beside fixed trunks and blockages converged to 0 router violations.

The RTL is frozen from commit 4d4fe5d. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. R12
is one uninterrupted `make signoff` in a clean clone of commit d06e70f
(`runs/r12_signoff.rst`); the README's figures are from it unless a row
names another run. Later commits change documents and, where the status
above says so, the route and ECO stages; no complete run of those changes
exists yet.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | met, setup +0.022 ns | R12 |
| APB clock | 20 ns, 0.6 ns uncertainty | met | R12 |
| Hold, both modes, slow, typical and fast | 0.05 ns uncertainty | met, worst +0.020 ns (fast) | R12 |
| Update interval of a busy engine | 8 cycles | 8.00 cycles | R12 (bench) |
| Latency without contention | 20 cycles | 15 cycles | R12 (bench) |
| Ingress, egress, status, APB port budgets | 3.9, 3.5, 4.8, 10 ns | in the SDC and met | R12 |
| Core skew | 0.6 ns | **0.613 ns slow**, 0.419 ns typical, 0.339 ns fast (open) | R12, `make skew` |
| SRAM clock to its capture flops | 0.2 ns | 0.092 ns | R12, `make skew` |
| Clock-pin slew | 150 ps at typical | **340 ps on 5 of 6,508 pins** (open) | R12 |
| Electrical (slew, capacitance, fanout) | Liberty limits | met, every pin | R12 |
| Static IR drop | 3% per rail | 0.26% | R12 |
| Grid current density | DCCURRENTDENSITY | 27% of the limit at worst (Metal1) | R12, `scripts/grid_current.py` |
| DRC and LVS | clean | clean | R12 |
| Scan | 8 chains within 10% | 8 chains of 813 or 814 flops; shift passes on the final netlist | R12 |
| Utilization | 52% at the floorplan | 51.6% at the floorplan, 58.9% routed | R02, R12 |
| Manufacturability counts (trunk, padding, reserved tracks) | 0, 0, 0 | **124, 1, 0** (open; 0, 0, 0 on the route pass of R12b) | R12 |
| Reserved Metal5 tracks in the hand-off LEF | all open | 792 of 792 open | R12, `make views` |
| Testbench coverage | 90% lines and branches | 99.7% lines, 99.2% branches | R12 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors, in `doc/verification.rst`) | R12 |
| Four-state reset check | no unknown control output | passes on RTL | R12 (`make own-final`) |
| Power (typical, workload) | | 48.7 mW, 19.0 mW of it in the clock tree | R12 |

## Release

Release 1.0 is not declared. Its bar is a clean `make signoff` that gives
SIGNOFF PASS with every own check passing, or whose every miss stands in
`signoff/pending` after three recorded, well-founded attempts. R12 has
three misses for which fewer than three attempts exist (clock-pin slew,
skew, and the padding count b), so `signoff run signoff/dpll_array.toml
--release` was not run on its database. The next `make signoff` of the
present flow is the release candidate; its views (`make views`: GDS, LEF
with the reserved tracks open, Liberty at slow, typical and fast, netlist,
SPEF a corner, SDC for func and shift) come from that one run.

The outline is fixed at RTL freeze: a die of 1995.84 x 1330.56 um (core
1939.20 x 1292.76 um) at 1.5:1, which `flow/floorplan.py` derives from a
starting utilization of 52% over the frozen RTL's synthesis (776,220 um2 of
standard cells with scan flops and tie cells, and 518,701 um2 of SRAM; run
R02, the same in R08). The flow configuration gives the generator that cell
area (`FLOOR_CELL_AREA`), so later synthesis changes cannot move the outline,
the bands or the macros, and the floorplan check holds the die at that size.
The derivation is in `doc/floorplan.rst` section 1. Routed, the block reaches
58.9% utilization (R12), since scan, the clock tree, repair and padding add
area after the floorplan.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python reference model and vector generator |
| tests/cases/ | directed vectors and other test inputs written by the project |
| constraints/ | SDC: flow constraints and the func and shift sign-off modes |
| flow/ | ORFS configuration, floorplan generator, Tcl hooks, grid, scan and manufacturability rules |
| scripts/ | the project's own checks (floorplan, scan, grid, manufacturability, four-state, current density) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, floorplan, clock tree, closure, power, scan, manufacturability, integration, verification, design review |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs these tools on the path: `signoff` (the project's
sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks (`scripts/ci.sh`), the test command of this repository |
| `make model` | the reference model's own checks |
| `make vectors` | regenerates `tests/cases/*.memh` from the model |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run signoff/dpll_array.toml --only lock,design,bench` |
| `make function` | bench, coverage and mutants |
| `make -f flow/flow.mk place` | synthesis, floorplan, grid, scan and placement in `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the later flow stages, each from the one before (`make eco` repairs on sign-off's extraction, `doc/closure.rst`; `make final` writes the GDS) |
| `make ci-place` | the flow through global placement with its CI checks |
| `make skew` | clock skew per mode and corner (`scripts/clock_skew.sh`) |
| `make views` | hand-off views in `build/views`: GDS, LEF with the reserved tracks open, Liberty a corner, netlist, SPEF, SDC a mode |
| `make signoff` | rebuilds the layout, runs `signoff run signoff/dpll_array.toml`, writes the views and runs the own checks on the final layout (`RECORD=1` renews `runs/signoff.csv`) |
| `make fourstate` | four-state Icarus check that no control output is unknown after reset |
| `make check-negative` | shows the project's own checks failing on planted faults |
| `make own-final` | the own checks on the final layout (manufacturability, grid, current density, skew, scan, four-state) |
| `make excerpts RUN=R..` | short excerpts of the last sign-off run for `runs/` (`scripts/run_excerpts.py`) |

`build/` may be a link to a cache folder. Stages rerun when the content of
their inputs changes.
