.. ============================================================================
.. r15_signoff.rst
.. Run record: make signoff from a clean checkout at 067d857 (release 1.0)
.. ============================================================================

=======================================================
R15 make signoff from a clean checkout (release 1.0)
=======================================================

1 Run
=====

R15 is one ``make signoff RECORD=1 NUM_CORES=8`` in a fresh clone of commit
067d857 with an empty build folder and an empty HOME, on 8 threads, started
at 02:43 and not stopped, restarted or moved to another commit. It ended at
05:50 with exit status 0 after 187 minutes (by the log's file times).

==============================  =============  ========
Part                            Time           Minutes
==============================  =============  ========
Synthesis to global route       02:43 - 03:01  18
Route stage                     03:01 - 03:42  41
ECO rounds 1 to 4               03:42 - 04:49  36, 15, 14, 2
ECO check, fill and GDS         04:49 - 04:54  5
Sign-off run                    04:54 - 05:44  50 (DRC 3026 s)
Views and own checks            05:44 - 05:50  6
==============================  =============  ========

Commit 067d857 differs from R14's commit e2a41c5 only in the pending list
(emptied), ``runs/``, documents and the views' scripts
(``flow/views.tcl``, ``flow/views.mk``), so its flow stages have the same
inputs. The databases of R15 equal those of R14 byte for byte at every
stage that was compared: synthesis netlist, floorplan, placement, clock
tree, global route, route stage (``5_2_route.odb``) and the final database
(``6_final.odb``). The final GDS files differ only in the date stamps of
their structures (1,638 bytes, all inside the stamps, file length equal),
and the layout picture drawn from R15's GDS equals ``r14_routed.png`` byte
for byte, so that picture stands for R15 too. ``runs/signoff.csv`` as
written by ``RECORD=1`` in R15 equals the file committed from R14.

Verdict of ``signoff run signoff/dpll_array.toml --record`` inside the run
(notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  crossings    9 of 9 items passed, 81 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  slack        36 of 36 items passed, 82 s
    PASS  corners      12 of 12 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  rtl          6 of 6 items passed, 131 s
    PASS  macros       11 of 11 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 169 s
    PASS  constrained  19 of 19 items passed, 169 s
    PASS  exceptions   3 of 3 items passed, 169 s
    PASS  sdc          21 of 21 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 270 s
    PASS  power        4 of 4 items passed, 277 s
    PASS  routing      6 of 6 items passed, 288 s
    PASS  ir           2 of 2 items passed, 429 s
    PASS  lvs          11 of 11 items passed, 522 s
    PASS  drc          3 of 3 items passed, 3026 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpll_array: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the clean clone has no locked folder
beside it; ``signoff lock`` in the project passes. The DRC ran the kit's
deck with its extra rules (862 KLayout rules). Its notes say that density
was not checked and that the SRAMs are black boxes; the mutant check names
its two survivors, which ``doc/verification.rst`` section 8 lists. The own
checks of ``make own-final`` all passed::

    MFG PASS a=0 b=0 c=0
    skew clk func slow 0.487 limit 0.600 PASS extracted
    skew clk func typ 0.316 limit 0.600 PASS extracted
    skew clk func fast 0.252 limit 0.600 PASS extracted
    skew pclk func slow 0.046 limit 0.600 PASS extracted
    CURRENT PASS 0 segments over the limit
    check_scan: PASS
    scan_shift: 8 passed, 0 failed
    fourstate: 1 passed, 0 failed
    GRID PASS

The worst SRAM clock to capture-flop skew is 0.074 ns (limit 0.200 ns), and
the shift mode reads the same skews as the functional mode. The hand-off
LEF check passed on both LEFs (792 reserved tracks checked, none blocked),
and its four negative cases gave the exit status they must. Short excerpts
of the sign-off report are in ``r15_excerpts.txt`` (``make excerpts
RUN=R15``); they equal R14's apart from the verdict, the clocks item that
R14's stale pending row failed, and the marker folder's path.

1.1 Figures
-----------

Every figure of R14's table (*R14 make signoff from a clean checkout*,
section 1.1) holds for R15 unchanged, since the final database is the same:

======================================  ===========================
Figure                                  R15
======================================  ===========================
Setup, func, slow                       +0.056 ns
Hold, worst (fast)                      +0.026 ns
Placed cells, cell area                 59,703, 962,508 um2
Utilization, routed                     59.1%
Router violations, DRC, LVS             0, clean, clean
Static IR drop                          0.26% (3.17 mV)
Power (typical, workload)               48.6 mW
Core skew, slow, typical, fast          0.487, 0.316, 0.252 ns
SRAM clock to capture flops             0.074 ns worst
Clock-pin slew, typical                 81 ps at worst
Manufacturability a, b, c               0, 0, 0
Grid current, worst share               27% (Metal1)
Coverage, lines and branches            99.7%, 99.2%
Mutants, all and control                29 of 30, 19 of 20
======================================  ===========================

2 Release run
=============

``signoff run signoff/dpll_array.toml --release --out build/signoff/release
-j 6`` was run on R15's final database, in R15's clone of 067d857 after
``make signoff`` had ended, with the same empty HOME::

    PASS  electrical   19 of 19 items passed, 173 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  clocks       16 of 16 items passed, 325 s
    PASS  drc          3 of 3 items passed, 634 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 831 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpll_array: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lines of the other checks are left out; every one passed. The run took
14 minutes (05:51 to 06:05). The ``record`` check compared the run's figures
with ``runs/signoff.csv`` as committed. ``lock`` was not applicable for the
reason of section 1. The release DRC left out the kit's extra rules, as the
command does for a release of over 10,000 cells; R15's own sign-off run
(section 1) ran them on the same GDS and passed.

3 Views
=======

``make views`` inside R15 wrote the release's views from its final database
and sign-off's extraction into ``build/views``: the GDS, the abstract LEF,
Liberty at the slow, typical and fast corners (each corner in an
OpenSTA session of its own), the netlist without and with the physical-only
cells, SPEF for each corner and the SDC for each mode. None is committed.
