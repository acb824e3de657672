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

![Routed layout of release 1.0.1, run R29](runs/r29_routed.png)

Release 1.0.1 is the current design. It differs from release 1.0 in its
resets alone: each reset input is now sampled for assertion as well as for
release, so no register or SRAM input changes between clock edges when
`rst_n` or `presetn` falls (`doc/interface.rst` section 5). In release 1.0 a
core reset that fell late in an update's write-back cycle could write the
state SRAM at a wrong address, for example a COEFFICIENTS word, and the APB
master could see a response with some bits cleared. The register map and
every other behaviour are those of release 1.0. The change needs a new
layout.

Release 1.0.1 is signed off, from the layout of run R29
(`runs/r29_trunk_gate.rst`): `make signoff NUM_CORES=14 RECORD=1
RELEASE=1` in a clone of main with an empty build folder gave SIGNOFF PASS
with 29 checks passed, the release run on the same database SIGNOFF PASS
with 30, and every own check passed on it, `make reset-timing` and the
manufacturability counts a = b = c = 0 among them. The figures of the table
below are R29's. The synthesis of release 1.0.1 gives 91,835 cells against
release 1.0's 55,218, since the egress registers' synchronous clear costs
them their inferred clock gates and ABC's mapping then carries four times
the buffers, which the floorplan removes (`runs/r26_reset_sync.rst`
section 4); routed, the cell area is 2.7% and the power 4.6% above release
1.0's. Release 1.0 (commit 067d857, run R15) has the reset defect
described above.

The RTL was frozen at commit 4d4fe5d. Later RTL changes need a reason from a
report, a review or a failing test; the reset change of release 1.0.1 came
from a failing case of the reset's assertion, with the
reset cases of the bench's `core_reset` run, which fail on release 1.0's
RTL.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. R29
is the `make signoff` of release 1.0.1 (`runs/r29_trunk_gate.rst`); the
figures are its own unless a row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | met, setup +0.049 ns | R29 |
| APB clock | 20 ns, 0.6 ns uncertainty | met | R29 |
| Hold, both modes, slow, typical and fast | 0.05 ns uncertainty | met, worst +0.031 ns (fast) | R29 |
| Update interval of a busy engine | 8 cycles | 8.00 cycles | R29 (bench) |
| Latency without contention | 20 cycles | 15 cycles | R29 (bench) |
| Ingress, egress, status, APB port budgets | 3.9, 3.5, 4.8, 10 ns | in the SDC and met | R29 |
| Core skew | 0.6 ns | 0.452 ns slow, 0.296 ns typical, 0.218 ns fast | R29, `make skew` |
| SRAM clock to its capture flops | 0.2 ns | 0.077 ns | R29, `make skew` |
| Clock-pin slew | 150 ps at typical | 78 ps at worst | R29 |
| Electrical (slew, capacitance, fanout) | Liberty limits | met, every pin | R29 |
| Static IR drop | 3% per rail | 0.21% | R29 |
| Grid current density | DCCURRENTDENSITY | 18% of the limit at worst (Metal1) | R29, `scripts/grid_current.py` |
| DRC and LVS | clean | clean | R29 |
| Core reset through the clear arcs | hold and enables at the entry edge | met at fast and slow, extracted | R29, `make reset-timing` |
| Scan | 8 chains within 10% | 8 chains of 813 or 814 flops; shift passes on the final netlist | R29 |
| Utilization | 52% at the floorplan | 51.6% at the floorplan, 60.1% routed | R02, R29 |
| Manufacturability counts (trunk, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 | R29 |
| Reserved Metal5 tracks in the hand-off LEF | all open | 792 of 792 open | R29, `make views` |
| Testbench coverage | 90% lines and branches | 99.4% lines, 99.2% branches | R29 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor is in `doc/verification.rst`) | R29 |
| Four-state reset check | no unknown control output | passes on RTL | R29 (`make own-final`) |
| Power (typical, workload) | | 50.8 mW, 20.6 mW of it in the clock tree | R29 |

Release 1.0's figures (R15) are in `runs/r15_excerpts.txt` and
`doc/integration.rst`.

## Release

Release 1.0.1 is the layout and views of run R29, built by `make signoff
NUM_CORES=14 RECORD=1 RELEASE=1` in a clone of main with an empty build
folder (`runs/r29_trunk_gate.rst`). The run was stopped once, after its
global route, and started again at commit 75db060, which keeps every stage
up to global route by its key; a fresh build of synthesis to the end of the
route stage at commit 6a0b17b gives the same databases byte for byte. The commits
after 75db060 change no input of the flow. `signoff run
signoff/dpll_array.toml --release` on R29's final database, in the same
clone, gave:

```
PASS  lock         2 of 2 items passed, 0 s
PASS  clocks       16 of 16 items passed, 470 s
PASS  lvs          11 of 11 items passed, 874 s
PASS  drc          3 of 3 items passed, 889 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS dpll_array: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

The release DRC left out the kit's extra rules, as the command does for a
release of over 10,000 cells; R29's own sign-off run ran them on the same
GDS and passed (3,803 s). R29 took 25 minutes from synthesis to global
route, 87 for the route stage, 123 for the ECO stage and its GDS, and 64
for the sign-off run, then 15 for the release run beside the views and own
checks, on 14 threads of a machine that ran nothing else. To rebuild
release 1.0.1, run `make signoff` on a clean checkout of main.

Release 1.0 is commit 067d857 and the layout and views that run R15, one
uninterrupted `make signoff` in a clean clone of that commit, built from it
(`runs/r15_signoff.rst`). R15's own sign-off run gave SIGNOFF PASS with 28
checks passed. `signoff run signoff/dpll_array.toml --release` on R15's
final database, in the same clone, gave:

```
PASS  clocks       16 of 16 items passed, 325 s
PASS  drc          3 of 3 items passed, 634 s
PASS  lvs          11 of 11 items passed, 831 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS dpll_array: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
```

`lock` is not applicable in the clean clone, which has no locked folder
beside it; `signoff lock` in the project passes. The release DRC left out
the kit's extra rules, as the command does for a release of over 10,000
cells; R15's own sign-off run ran them on the same GDS and passed. Every own
check passed on the same database. The commits after 067d857 add only the
record of R15 to `runs/` and documents.

Each release delivers these views into `build/views` (none is committed).
`make views` inside R29's (and R15's) `make signoff` wrote them from its final database
and sign-off's extraction, each timing view in a session of its own, and the
hand-off LEF check and its negative cases passed.

| View | File |
|---|---|
| Layout | `dpll_array.gds` |
| Abstract, pins by side and layer, obstructions, reserved Metal5 tracks open | `dpll_array.lef` |
| Timing models at slow, typical and fast | `dpll_array_slow.lib`, `dpll_array_typ.lib`, `dpll_array_fast.lib` |
| Netlist without the physical-only cells, and with every cell | `dpll_array.v`, `dpll_array_physical.v` |
| Parasitics a corner | `dpll_array_slow.spef`, `dpll_array_typ.spef`, `dpll_array_fast.spef` |
| Constraints a mode | `dpll_array_func.sdc`, `dpll_array_shift.sdc` |

To rebuild release 1.0, run `make signoff` on a clean checkout of 067d857
(later commits build release 1.0.1); it writes the layout, the sign-off report, the views and the own
checks into `build/`. Its run time depends on the machine: 187 minutes on
8 threads in R15 (DRC 3,026 s), and 274 minutes in a clean run of commit
b90bc6f with the locked folder beside it (DRC 4,559 s), which gave SIGNOFF
PASS with every figure of the table above equal. At the commits that
carried release 1.1, up to 2064e8b, `make signoff` went on to build and
judge the ECO on the rebuilt layout, with the ECO's layout beside release
1.0's sign-off.
The ECO layout took 150 minutes on 8 threads in R17 and 176 minutes on 7
in R18b (each beside other runs), and the ECO's sign-off run 54 minutes
(R17) and 64 minutes (R18d, DRC 3,799 s) more. In R19 to R21 (8 threads)
the patch's route took 72 minutes, a rip-up's route 18, and R21's first
repair round with its route 42 before its rip-ups. R22's ECO layout took
259 minutes on 8 threads beside other runs (the patch's route 110, its
first repair round 63 and its second 70, most of it in antenna rounds and
the router's passes on the last few violations), and its sign-off run 50
minutes (DRC 2,993 s). R24's ECO layout, with the round before the route
and the router's blockages in the global routes, took 97 minutes on 14
threads (`runs/r23_eco_route_time.rst` section 5), and its sign-off run 55
minutes (DRC 3,051 s) beside a release run of 13 minutes and a CI run. Release 1.0's layout at 14 threads gives the
released database byte for byte (R23b). The chip-level notes are in
`doc/integration.rst`.

The outline is fixed at RTL freeze: a die of 1995.84 x 1330.56 um (core
1939.20 x 1292.76 um) at 1.5:1, which `flow/floorplan.py` derives from a
starting utilization of 52% over the frozen RTL's synthesis (776,220 um2 of
standard cells with scan flops and tie cells, and 518,701 um2 of SRAM; run
R02, the same in R08). The flow configuration gives the generator that cell
area (`FLOOR_CELL_AREA`), so later synthesis changes cannot move the outline,
the bands or the macros, and the floorplan check holds the die at that size.
The derivation is in `doc/floorplan.rst` section 1. Routed, the block reaches
59.1% utilization (R15), since scan, the clock tree, repair and padding add
area after the floorplan.

## Release 1.1 (deferred)

Release 1.1 adds a lock-loss interrupt (`doc/interface.rst` section 3.7) as
a functional ECO on release 1.0's final database. Its patches (`eco/`), its
ECO scripts (`flow/eco.mk`, `flow/eco_*.tcl`, `flow/eco_apply.py`,
`flow/macro_guard.py`, `scripts/eco_*`), its sign-off configuration
(`signoff/dpll_array_eco.toml`) and its negative test
(`tests/eco_frozen_negative.sh`) stay in the tree, outside the build and
CI: they start from release 1.0's layout, which `make` no longer builds.
They run at commit 2064e8b, where `make signoff` rebuilds release 1.0 and
then the ECO, and `make eco-layout`, `make eco-bench` and the other `eco-*`
targets exist. The ECO was not signed off in one `make signoff`. Its last
trial, R24 (`runs/r23_eco_route_time.rst`), gave SIGNOFF PASS in its own
work tree, with setup +0.025 ns, hold +0.023 ns, 644 cells added, 167
removed and none moved or resized. Trials R16 to R24 are recorded in
`runs/r16_eco_trials.rst` to `runs/r23_eco_route_time.rst`. The patches
were written against release 1.0's RTL and still apply to release 1.0.1's,
but the ECO of the lock-loss change onto release 1.0.1's layout has not been
built.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0.1, one module per file |
| eco/ | release 1.1 (deferred, outside the build): RTL and testbench patches on release 1.0 |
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
| `make signoff` | rebuilds the layout, runs `signoff run signoff/dpll_array.toml`, writes the views and runs the own checks on the final layout (`RECORD=1` renews `runs/signoff.csv`; `RELEASE=1` then runs the sign-off again under the release bars, in `build/signoff/dpll_array_release`; `NUM_CORES` sets the layout's threads) |
| `make fourstate` | four-state Icarus check that no control output is unknown after reset |
| `make handshake` | APB handshake recovery after a core reset, against the clock ratio |
| `make check-negative` | shows the project's own checks failing on planted faults |
| `make own-final` | the own checks on the final layout (manufacturability, grid, current density, skew, reset timing, scan, four-state) |
| `make reset-timing` | the core reset's assertion through the clear arcs: hold at the SRAM inputs and kept registers, SRAM enables low, APB output budget (`scripts/reset_timing.tcl`) |
| `make excerpts RUN=R..` | short excerpts of the last sign-off run for `runs/` (`scripts/run_excerpts.py`) |

`build/` may be a link to a cache folder. Stages rerun when the content of
their inputs changes.
