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

![Routed layout, run R08](runs/r08_routed.png)

The block is **not signed off**. The last complete `make signoff` from a
clean checkout (run R08) rebuilt the layout from RTL to GDS and ran the full
`signoff` run, the views and the own checks. Setup (+0.084 ns at the slow
corner), hold, clocks, DRC, LVS, IR and every other check pass; two items
stay open, each in `signoff/pending` with its figure and cause: one SRAM
output pin 0.89 fF over its 64 fF capacitance limit at the slow corner, and
the own manufacturability report's count of clock-trunk wire off Metal4 and
Metal5 (5,437 shapes, the detailed router's pin-access jogs on Metal2 and
Metal3).

The flow has since changed at both causes, and no complete run of it exists
yet. Trunk pins are lifted to Metal4 by via ladders inside their cells, and
the trunks are routed first and alone on Metal4 and Metal5
(`doc/manufacturability.rst`); on the trial layouts of `runs/r10_trunk_ladders.rst`
this took the trunk count from 5,437 to 122 shapes on the routed layout
(R10e, and R10f with the trunk wires held fixed, where all 122 are other
nets closer than the trunk spacing and none is off Metal4 and Metal5), not
yet to zero. The clock is
balanced by one delay cell a leaf in place of chains of buffers (433 cells
for 1,635 buffers, R11); placement, clock-tree and route repair read layer
RC fitted to sign-off's extraction (`runs/r09_rc_correlation.rst`), and the
routed layout then read -0.55 ns on sign-off's extraction before the ECO
instead of -0.97 ns (R10d); and the ECO stage buffers SRAM outputs near
their capacitance limit and ends with a check on the extraction of its
result. The trial run R11 stopped in the route stage (`runs/r11_trial.rst`),
so the figures below are still R08's.

The RTL is frozen from commit 4d4fe5d. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. R08
is `make signoff` in a clean clone, whose layout is that of commit e80c596
(`runs/r08_signoff.rst` tells how the clone was moved forward between its
parts); the README's figures are from it unless a row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | met, setup +0.084 ns | R08 |
| APB clock | 20 ns, 0.6 ns uncertainty | met | R08 |
| Hold, both modes, slow, typical and fast | 0.05 ns uncertainty | met, worst +0.029 ns (fast) | R08 |
| Update interval of a busy engine | 8 cycles | 8.00 cycles | R08 (bench) |
| Latency without contention | 20 cycles | 15 cycles | R08 (bench) |
| Ingress, egress, status, APB port budgets | 3.9, 3.5, 4.8, 10 ns | in the SDC and met | R08 |
| Core skew | 0.6 ns | 0.586 ns slow, 0.373 ns typical, 0.315 ns fast | R08, `make skew` |
| SRAM clock to its capture flops | 0.2 ns | 0.098 ns | R08, `make skew` |
| Clock-pin slew | 150 ps at typical | 112 ps | R08 |
| Electrical (slew, capacitance, fanout) | Liberty limits | 1 pin over: 64.89 fF against 64 fF | R08 |
| Static IR drop | 3% per rail | 0.21% | R08 |
| Grid current density | DCCURRENTDENSITY | 23% of the limit at worst | R08, `scripts/grid_current.py` |
| DRC and LVS | clean | clean | R08 |
| Scan | 8 chains within 10% | 8 chains of 813 or 814 flops; shift passes on the final netlist | R08 |
| Utilization | 52% at the floorplan | 51.6% at the floorplan, 60.0% routed | R02, R08 |
| Manufacturability counts (trunk, padding, reserved tracks) | 0, 0, 0 | 5,437, 0, 0 | R08 |
| Reserved Metal5 tracks in the hand-off LEF | all open | 792 of 792 open | R08, `make views` |
| Testbench coverage | 90% lines and branches | 99.7% lines, 99.2% branches (12 runs) | `signoff run --only lock,design,bench,coverage,mutants` at a99378a |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors, in `doc/verification.rst`) | the same run at a99378a |
| Four-state reset check | no unknown control output | passes on RTL | R08 (`make own-final`) |
| Power (typical, workload) | | 51.2 mW, 21.7 mW of it in the clock tree | R08 |

The outline is fixed at RTL freeze: a die of 1995.84 x 1330.56 um (core
1939.20 x 1292.76 um) at 1.5:1, which `flow/floorplan.py` derives from a
starting utilization of 52% over the frozen RTL's synthesis (776,220 um2 of
standard cells with scan flops and tie cells, and 518,701 um2 of SRAM; run
R02, the same in R08). The flow configuration gives the generator that cell
area (`FLOOR_CELL_AREA`), so later synthesis changes cannot move the outline,
the bands or the macros, and the floorplan check holds the die at that size.
The derivation is in `doc/floorplan.rst` section 1. Routed, the block reaches
60.0% utilization (R08), since scan, the clock tree, repair and padding add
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
