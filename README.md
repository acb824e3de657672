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

![Routed layout, runs R14 and R15 (the same final database)](runs/r14_routed.png)

The last complete `make signoff` from a clean checkout (run R15, commit
067d857, `runs/r15_signoff.rst`) rebuilt the layout from RTL to GDS in one
uninterrupted run of 187 minutes on 8 threads, ran the full `signoff` run,
wrote the views and ran the project's own checks. Its verdict is SIGNOFF
PASS, and every own check passed: setup +0.056 ns at the slow corner, hold
+0.026 ns at the fast corner, DRC and LVS clean, electrical limits met,
clock-pin slew 81 ps at worst, core skew 0.487 ns at the slow corner, and
the manufacturability counts a = b = c = 0. The block is signed off and
released as 1.0 at commit 067d857 (section Release). Nothing of release 1.0
is open: the pending list holds only rows of release 1.1
(`dpll_array_eco`).

Release 1.1 adds a lock-loss interrupt for the firmware (a W1C register
LOCK_LOST at engine offset 0x034, IRQ_MASK bit 4 and a revision field in
CONFIG, `doc/interface.rst` section 3.7) as a functional ECO on release
1.0's layout (`make eco-layout`, `doc/closure.rst` section 5), judged by
`signoff/dpll_array_eco.toml` with the same limits and a frozen layout.
Release 1.1 is not signed off: no `make signoff` of release 1.0 and the
ECO at one commit has run yet. Trials R16 to R22 built the ECO and cleared
its misses at their causes (`runs/r16_eco_trials.rst` to
`runs/r22_eco_macro_guard.rst`). R22, `make eco-layout` from the released
database, failed its sign-off only on the record (setup +0.028 ns, hold
+0.022 ns, routing, LVS, DRC and the frozen layout clean), but its layout
took 259 minutes, so a `make signoff` of both releases would have taken
about 7.5 hours. Runs R23 and
R24 (`runs/r23_eco_route_time.rst`) found where the time went and changed
the scripts at the causes: a repair round before the patch's route, timed
on release 1.0's own extraction, so that the routed patch needs only a
small round (-0.370 ns and 8 cells in R24, against -4.16 ns and 69 cells
in R22); and the detailed router's blockages (trunk guards, Metal5 over the
SRAMs) in every global route of the ECO, which had sent nets onto tracks
that the detailed router then found blocked (R22's second round's route
took 63 minutes, and 7 with the blockages). R24, `make eco-layout
NUM_CORES=14` from the released database with the scripts of commit
eac9555, built the ECO's layout in 97 minutes. Its sign-off (`signoff run
signoff/dpll_array_eco.toml --record`, in R24's work tree) gave SIGNOFF
PASS with 29 checks passed (lock not applicable there, with no locked
folder beside it) and wrote the ECO's first rows of `runs/signoff.csv`:
setup +0.025 ns, hold +0.023 ns, routing, LVS, DRC and the frozen layout
clean (644 cells added, 167 removed, none moved or resized); `make
own-eco` and `make views-eco` passed on it. A release run beside it failed
only the record, which had no ECO row yet. Release 1.0's
layout rebuilds byte for byte at 14 threads (R23b), so `make signoff
NUM_CORES=14 ECO_NUM_CORES=14` can run the closing build of both. Release
1.0 stays the released base.

R15's final database equals, byte for byte, that of R14 (commit e2a41c5,
`runs/r14_signoff.rst`), the run whose figures the documents cite. R14's own
verdict was SIGNOFF FAIL for one item of the project's making only: the
pending row of R12's clock-pin slew miss was still in its commit, and
`signoff` fails a row under which nothing fails. The row was removed before
R15.

R12's three misses were fixed at their causes (`runs/r14_signoff.rst`
section 1.3):

- clock-pin slew (340 ps in R12): registers that the tree builder hung on
  branch nets now move to the nearest leaf of their subtree, and leaves
  whose registers lie more than 200 um apart are split, before the skew
  balance (`doc/clock_tree.rst` section 2.1);
- core skew (0.613 ns in R12): the placement estimate that the balance
  reads over-states the delay of the long Metal4 and Metal5 trunks, so the
  balance window is 0.30 ns in place of 0.35 ns;
- manufacturability (124, 1, 0 in R12): the ECO rounds hold the trunks fixed
  and route beside trunk blockages, the antenna rounds legalize their
  diodes under the padding, and the global route repairs no antennas, so no
  trunk is routed again with every layer.

The RTL is frozen from commit 4d4fe5d. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`. R15
is one uninterrupted `make signoff` in a clean clone of commit 067d857
(`runs/r15_signoff.rst`); the README's figures are from it unless a row
names another run. R14 gave the same figures from the same final database.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns | met, setup +0.056 ns | R15 |
| APB clock | 20 ns, 0.6 ns uncertainty | met | R15 |
| Hold, both modes, slow, typical and fast | 0.05 ns uncertainty | met, worst +0.026 ns (fast) | R15 |
| Update interval of a busy engine | 8 cycles | 8.00 cycles | R15 (bench) |
| Latency without contention | 20 cycles | 15 cycles | R15 (bench) |
| Ingress, egress, status, APB port budgets | 3.9, 3.5, 4.8, 10 ns | in the SDC and met | R15 |
| Core skew | 0.6 ns | 0.487 ns slow, 0.316 ns typical, 0.252 ns fast | R15, `make skew` |
| SRAM clock to its capture flops | 0.2 ns | 0.074 ns | R15, `make skew` |
| Clock-pin slew | 150 ps at typical | 81 ps at worst | R15 |
| Electrical (slew, capacitance, fanout) | Liberty limits | met, every pin | R15 |
| Static IR drop | 3% per rail | 0.26% | R15 |
| Grid current density | DCCURRENTDENSITY | 27% of the limit at worst (Metal1) | R15, `scripts/grid_current.py` |
| DRC and LVS | clean | clean | R15 |
| Scan | 8 chains within 10% | 8 chains of 813 or 814 flops; shift passes on the final netlist | R15 |
| Utilization | 52% at the floorplan | 51.6% at the floorplan, 59.1% routed | R02, R15 |
| Manufacturability counts (trunk, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 | R15 |
| Reserved Metal5 tracks in the hand-off LEF | all open | 792 of 792 open | R15, `make views` |
| Testbench coverage | 90% lines and branches | 99.7% lines, 99.2% branches | R15 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (two survivors, in `doc/verification.rst`) | R15 |
| Four-state reset check | no unknown control output | passes on RTL | R15 (`make own-final`) |
| Power (typical, workload) | | 48.6 mW, 18.9 mW of it in the clock tree | R15 |

## Release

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

The release delivers these views into `build/views` (none is committed).
`make views` inside R15's `make signoff` wrote them from its final database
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

To rebuild the release, run `make signoff` on a clean checkout of 067d857
or later; it writes the layout, the sign-off report, the views and the own
checks into `build/`. Its run time depends on the machine: 187 minutes on
8 threads in R15 (DRC 3,026 s), and 274 minutes in a clean run of commit
b90bc6f with the locked folder beside it (DRC 4,559 s), which gave SIGNOFF
PASS with every figure of the table above equal. From the commits that
carry release 1.1 on, `make signoff` goes on to build and judge the ECO on
the rebuilt layout, with the ECO's layout beside release 1.0's sign-off.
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

## Release 1.1

Release 1.1 is release 1.0 with the lock-loss interrupt of
`doc/interface.rst` section 3.7, built as an ECO on 1.0's final database
(`doc/closure.rst` section 5, `doc/integration.rst` section 10 for the
firmware). It is not signed off and has no release commit yet. Its trials
R16 (commit fff5d10, no repair round), R17 (the scripts of commit caf3e7b,
with the ECO's repair rounds) and R18d (the scripts of commit b2623be on
R18c's routed patch, its second repair round lost to a crash of the
resizer), R19y (one round of the scripts of commit 1336dba on trial
R19x's layout, `runs/r19_eco_route_parasitics.rst`) R22 (`make
eco-layout` from the released database with the scripts of commit
8a99bef, `runs/r22_eco_macro_guard.rst`) and R24 (the same with the
scripts of commit eac9555, `runs/r23_eco_route_time.rst`) stand beside
release 1.0 below; the figures are sign-off's on each trial's final database, or
the project's own checks where the row says so.

| Figure | 1.0 (R15) | 1.1 trial R16 | 1.1 trial R17 | 1.1 trial R18d | 1.1 trial R19y | 1.1 trial R22 | 1.1 trial R24 |
|---|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF FAIL | SIGNOFF FAIL | SIGNOFF FAIL | SIGNOFF FAIL: only the record and three pending rows that nothing failed under (removed since) | SIGNOFF FAIL: only the record | SIGNOFF PASS (lock not applicable in its work tree) |
| Setup, slow corner | +0.056 ns | -12.457 ns, 223 endpoints | -2.691 ns, 44 endpoints | -0.423 ns, 10 endpoints | +0.030 ns | +0.028 ns | +0.025 ns |
| Hold, fast corner | +0.026 ns | -0.109 ns, 3 scan pins of new flops | +0.021 ns | +0.022 ns | +0.022 ns | +0.022 ns | +0.023 ns |
| Electrical | met | 175 pins over slew, 30 over capacitance | 6 pins over slew, 1 over capacitance | met | met | met | met |
| Clock-pin slew | 81 ps | 175 ps on one new flop | 173.75 ps on 3 new flops | met | 80.9 ps | 80.9 ps | 80.9 ps |
| Routing, LVS | clean | clean | clean | one Metal5 short | clean | clean | clean |
| DRC (with the kit's extra rules) | clean | clean | clean | clean | clean | clean | clean |
| Power (typical, workload), IR drop | 48.6 mW, 0.26% | 49.1 mW, 0.27% (renamed copy) | 49.0 mW, 0.26% | 48.9 mW, 0.26% | 48.9 mW, 0.26% | 48.9 mW, 0.26% | 48.8 mW, 0.26% |
| Cells placed | 59,703 | 60,108 (531 added, 167 removed, none moved) | 60,283 (747 added, 167 removed, none moved or resized) | 60,157 (587 added, 167 removed, none moved or resized) | 60,172 (601 added, 167 removed, none moved or resized) | 60,185 (608 added, 167 removed, none moved or resized) | 60,225 (644 added, 167 removed, none moved or resized) |
| Nets rerouted | \- | 1,904 | 2,379 | 2,103 | 2,140 | 2,160 | 2,230 |
| Core skew, slow (`make skew`) | 0.487 ns | 0.533 ns | 0.587 ns | 0.497 ns | 0.498 ns | 0.497 ns | 0.493 ns |
| Manufacturability a, b, c (own) | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 1 (the short's wire on a reserved track) | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Scan chains (own) | 813 to 814 flops | 813 to 836 flops, 2.83% apart | 813 to 830 flops, 2.09% apart | 813 to 832 flops, 2.34% apart | 813 to 832 flops, 2.34% apart | 813 to 832 flops, 2.34% apart | 813 to 832 flops, 2.34% apart |
| Bench, coverage, mutants | pass, 99.7% / 99.2%, 29 of 30 and 19 of 20 | pass, 99.7% / 99.2%, 28 of 30 and 20 of 20 | pass, 99.7% / 99.2%, 28 of 30 and 20 of 20 | pass, 99.7% / 99.2%, 28 of 30 and 20 of 20 | pass, 99.7% / 99.2%, 28 of 30 and 20 of 20 | pass, 99.7% / 99.2%, 28 of 30 and 20 of 20 | pass, 99.7% / 99.2%, 28 of 30 and 20 of 20 |

What is open is in `runs/r23_eco_route_time.rst` section 7: no `make
signoff` of 1.0 and the ECO together has run. At R24's times and R15's
release 1.0 layout it would take about five hours on 14 threads (release
1.0's layout about 105 minutes, the ECO's layout about 100 beside release
1.0's sign-off, the ECO's sign-off and release runs side by side about 60,
the views and own checks 10). R19 to R24 are a fourth attempt after R16,
R17 and R18, on the causes that R18d's sign-off and R22's run time showed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | release 1.1: RTL and testbench patches, and the design file that names the patched copies |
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
| `make signoff` | rebuilds the layout, runs `signoff run signoff/dpll_array.toml`, writes the views and runs the own checks on the final layout; then the same for release 1.1's ECO (`RECORD=1` renews `runs/signoff.csv`; `RELEASE=1` also runs the ECO's sign-off under the release bars, beside its own sign-off run, in `build/signoff/dpll_array_eco_release`; `NUM_CORES` and `ECO_NUM_CORES` set the threads of release 1.0's layout and of the ECO's) |
| `make eco-sources` | the RTL and testbench of release 1.1: `eco/*.patch` applied to a copy in `build/eco/src` |
| `make eco-bench`, `make eco-function` | the bench, and bench with coverage and mutants, under `signoff/dpll_array_eco.toml` |
| `make eco-layout` | release 1.1's ECO on the released layout: resynthesis, netlist patch, placement, routing and GDS in `build/flow/results/.../eco` |
| `make eco-repair-run` | the ECO's repair rounds, finish and GDS again, from its routed patch `5_2_eco_route.odb` |
| `make views-eco`, `make own-eco` | the hand-off views and the own checks of the ECO's final layout |
| `make fourstate-eco` | the four-state check on the patched RTL |
| `make fourstate` | four-state Icarus check that no control output is unknown after reset |
| `make check-negative` | shows the project's own checks failing on planted faults |
| `make own-final` | the own checks on the final layout (manufacturability, grid, current density, skew, scan, four-state) |
| `make excerpts RUN=R..` | short excerpts of the last sign-off run for `runs/` (`scripts/run_excerpts.py`) |

`build/` may be a link to a cache folder. Stages rerun when the content of
their inputs changes.
