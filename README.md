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

![Placed layout, run R03](runs/r03_placed.png)

The block is **not signed off**. The flow runs through detailed placement
with the scan chains stitched. Clock tree, routing, GDS, the hand-off views
and the full `signoff` run are still open, and each open check stands in
`signoff/pending`. Figures from ideal-clock placement rest on the SRAMs'
Liberty views without wires over the macros and are estimates of the routed
result.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. The
figures of R03, `make function` and `make fourstate` were made at commit
2334b61, and the RTL, flow and constraints are unchanged since.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | met at placement, ideal clocks (WNS 0.00 ns) | R03 |
| APB clock | 20 ns, 0.6 ns uncertainty | met at placement, ideal clocks | R03 |
| Hold, both modes, slow and fast | 0.05 ns uncertainty | not measured (no clock tree yet) | |
| Update interval of a busy engine | 8 cycles | 8.00 cycles | bench, workload |
| Latency without contention | 20 cycles | 15 cycles | bench, every run |
| Ingress, egress, status, APB port budgets | 3.9, 3.5, 4.8, 10 ns | in the SDC; met at placement with ideal clocks | R03 |
| Core skew | 0.6 ns | not measured (no clock tree yet) | |
| Static IR drop | 3% per rail | not measured on the block; 0.68% on the grid test floorplan (estimate) | grid test |
| Scan | 8 chains within 10% | 8 chains of 813 or 814 flops (0.12%) | R03 |
| Utilization at the floorplan | 52% start | 51.6% | R02 |
| Manufacturability counts (trunk, padding, reserved tracks) | 0, 0, 0 | trunk count not computable before the clock tree; padding 0 and reserved tracks 0 at detailed placement | R03 |
| Testbench coverage | 90% lines and branches | 98.1% lines, 97.2% branches | `make function` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 75.0% (survivors in `doc/verification.rst`) | `make function` |
| Four-state reset check | no unknown control output | passes on RTL | `make fourstate` |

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
| doc/ | specification, interface, floorplan, clock tree, power, scan, manufacturability, integration, verification, design review |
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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the later flow stages, each from the one before (`make final` writes the GDS) |
| `make ci-place` | the flow through global placement with its CI checks |
| `make skew` | clock skew per mode and corner (`scripts/clock_skew.sh`) |
| `make views` | hand-off views in `build/views`: GDS, LEF with the reserved tracks open, Liberty a corner, netlist, SPEF, SDC a mode |
| `make signoff` | rebuilds the layout, runs `signoff run signoff/dpll_array.toml`, writes the views and runs the own checks on the final layout (`RECORD=1` renews `runs/signoff.csv`) |
| `make fourstate` | four-state Icarus check that no control output is unknown after reset |
| `make check-negative` | shows the project's own checks failing on planted faults |

`build/` may be a link to a cache folder. Stages rerun when the content of
their inputs changes.
