.. ============================================================================
.. r14_signoff.rst
.. Run record: make signoff from a clean checkout at e2a41c5, and its trials
.. ============================================================================

=======================================================
R14 make signoff from a clean checkout
=======================================================

1 Run
=====

R14 is one ``make signoff RECORD=1 NUM_CORES=8`` in a fresh clone of commit
e2a41c5 with an empty build folder, on 8 threads, started at 22:15 and not
stopped or moved to another commit. Two earlier starts of the same command
were stopped, and their build folders set aside, for the faults of section
2.3:

=========  ===============  ================================================
Start      Commit           Stopped
=========  ===============  ================================================
1          bc11f53          by itself in global routing, GRT-0183 in the
                            stock antenna repair's second iteration (R14c)
2          14f2e0f          in the clock-tree stage, once a trial of its
                            global route on start 1's clock tree failed
                            its placement check with one antenna
                            iteration (R14d)
=========  ===============  ================================================

The run took 193 minutes (22:15 to 01:28, by the log's file times).
Synthesis to global routing took 19 minutes, the route stage 42 (trunk
passes 5, the other nets' pass 21, three antenna rounds 16), the four routed
ECO rounds 35, 15, 16 and 2, the check round, fill and GDS 5, the sign-off
run 53 (its DRC 53.2 minutes, beside the other checks), and the views
and own checks 6. The command ended with exit status 2, from the sign-off
run's verdict below; every other part ran clean.

Verdict of ``signoff run signoff/dpll_array.toml --record``::

    PASS  electrical   19 of 19 items passed, 158 s
    PASS  slack        36 of 36 items passed, 159 s
    FAIL  clocks       16 of 17 items passed, 248 s
            fail pending/slew/*: nothing fails under the pending row dpll_array:clocks:slew/*: remove the row
    PASS  lvs          11 of 11 items passed, 618 s
    PASS  drc          3 of 3 items passed, 3189 s
    SIGNOFF FAIL dpll_array (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the design passed. The one failure is the pending row of
R12's clock-pin slew miss, under which nothing failed (81 ps at worst
against 150 ps); it was still in e2a41c5, and it is removed since with the
other two rows (c31e928). ``lock`` is not applicable because the clean
clone has no locked folder beside it; the locked files are those of the
project. Own checks of ``make own-final``, all passed:

::

    MFG PASS a=0 b=0 c=0
    skew clk func slow 0.487 limit 0.600 PASS extracted
    skew clk func typ 0.316 limit 0.600 PASS extracted
    skew clk func fast 0.252 limit 0.600 PASS extracted
    CURRENT PASS 0 segments over the limit

Grid, scan chains, scan shift and the four-state check passed too, as did
the hand-off LEF check on both LEFs (792 reserved tracks open) with its
negative cases failing as they must. Short excerpts of the sign-off report
are in ``r14_excerpts.txt`` (``make excerpts RUN=R14``); the routed layout
is ``r14_routed.png``.

1.1 Figures
-----------

The figures of R14 are listed below beside those of R12, the last complete
run before the clock-tree changes.

======================================  ===========================  ===========================
Figure                                  R14                          R12
======================================  ===========================  ===========================
Setup, func, slow                       +0.056 ns                    +0.022 ns
Setup, func, typical and fast           +2.689, +3.206 ns            +2.767, +3.228 ns
Hold, worst (fast, func and shift)      +0.026 ns                    +0.020 ns
Hold, slow and typical                  +0.063, +0.077 ns            +0.060, +0.065 ns
Shift setup, slow                       +18.990 ns                   +19.001 ns
Placed cells                            59,703                       59,497
Cell area, utilization                  962,508 um2, 59.1%           958,727 um2, 58.9%
Global route overflow                   0                            0
Router violations, DRC, LVS             0, clean, clean              0, clean, clean
Static IR drop                          0.26% (3.17 mV)              0.26% (3.09 mV)
Power (typical, workload)               48.6 mW                      48.7 mW
Clock-tree power                        18.9 mW                      19.0 mW
Clock latency, slow                     2.684 ns                     2.572 ns
Core skew (own script), slow            0.487 ns                     0.613 ns (limit 0.600)
SRAM clock to capture flops             0.074 ns worst               0.138 ns worst
Clock-pin slew, typical                 81 ps at worst               340 ps on 5 pins
Manufacturability a, b, c               0, 0, 0                      124, 1, 0
Grid current, worst share               27% (Metal1)                 27% (Metal1)
Coverage, lines and branches            99.7%, 99.2%                 99.7%, 99.2%
Mutants, all and control                29 of 30, 19 of 20           29 of 30, 19 of 20
======================================  ===========================  ===========================

1.2 Flow figures
----------------

=============================  ===================================================
Stage                          R14
=============================  ===================================================
Clock tree                     39 registers on 32 branch nets moved to their
                               nearest leaf (1 left, every leaf below at the
                               fanout limit); 43 leaves wider than 200 um split
                               with 45 buffer copies; balance at 0.30 ns, 513
                               delay cells in 3 rounds, sinks 2.694 to 2.993 ns
                               (estimate); worst slack +0.01 ns, hold +0.04 ns
                               after the flow's repair (estimate)
Global route                   overflow 0; no antenna repair in this stage
Route stage                    trunk pass 2,418 to 0 router violations, trunk
                               repair 22 to 0, 1,487 trunks held FIXED, other
                               nets beside 173,223 blockages 15,149 to 0,
                               antenna rounds 158, 6 and 0 violations;
                               ``mfg_report.py`` on its layout a = b = c = 0
ECO round 1 (flow SDC)         sign-off extraction -0.44 ns (TNS -5.96 ns)
                               before; no leaf split (no clock pin over
                               0.19 ns at slow); 4 scan inputs and 1 SRAM
                               output buffered, repair; 393 nets made again;
                               trunk passes stopped at 9 after four
                               iterations, other nets 2,216 to 0
ECO round 2 (flow SDC)         -0.40 ns (TNS -0.57 ns) before, +0.06 ns
                               estimated after; 152 nets
ECO round 3 (shift, hold)      hold +0.02 ns before; 3 nets
ECO round 4 (electrical)       nothing to repair
ECO check                      +0.06 ns setup, +0.03 ns hold on the final
                               extraction; no pin over its slew or capacitance
                               limit
=============================  ===================================================

1.3 Causes of the R12 misses and their fixes
--------------------------------------------

- Clock-pin slew. The tree builder hangs a register on a branch net where
  the register lies nearer to that branch than to any leaf cluster, and such
  a net takes no trunk rule. After the SRAM branches every such register now
  moves to the nearest leaf below its net, in its own subtree and within the
  fanout limit, and leaves whose registers lie more than 200 um apart are
  split as the ECO splits them (bc11f53, ``doc/clock_tree.rst`` section
  2.1). The ECO then found no clock pin over its split threshold.
- Skew. Per-sink arrivals of R12's final layout were read at the slow corner
  on the placement estimate with the flow's fitted RC and on sign-off's SPEF
  (6,422 ``clk`` sinks). The estimate ran 0.115 ns late on average with a
  spread of 0.060 ns. The sinks of engine 2's start and state-capture
  subtrees, whose long trunks run on Metal4 and Metal5, came out 0.32 ns
  early, and they were the earliest of the block on the extraction
  (2.348 ns and 2.389 ns). The balance, measuring on the estimate, had left
  them inside its 0.35 ns window. The window is 0.30 ns since bc11f53, and
  the split of wide leaves gave engine 2's start branch its own buffers.
- Manufacturability. The route stage held a = 3 in R12 and R13 from one
  trunk that an antenna round routed again with every layer. Without the
  global route's antenna repair (e2a41c5) the detailed route's rounds took
  158 violations, and the trunk passes had already run. No antenna round of
  R14 routed a trunk again, and neither the route stage nor the ECO rounds,
  which hold the trunks fixed and route the other nets beside the blockages
  since c11ed69, left a trunk shape off Metal4 and Metal5 or below double
  spacing.

2 Trials
========

2.1 Clock-tree stage on R12's placement (R14a, R14b)
----------------------------------------------------

The clock-tree stage was run alone, on 4 threads, on R12's placed database
with the clean-up of section 1.3 and three balance windows.

======  =========  ==================  ==========================  ===========
Trial   Window     Delay cells         Sinks after the balance     Rounds
======  =========  ==================  ==========================  ===========
R12     0.35 ns    424                 2.644 to 3.058 ns           2
R14a    0.35 ns    429                 2.645 to 2.993 ns           2
R14b    0.30 ns    513                 2.694 to 2.993 ns           3
R14b    0.25 ns    723                 2.743 to 3.213 ns, one      4, stopped
                                       leaf out of reach
======  =========  ==================  ==========================  ===========

R12's row is that run's own stage. All figures are the balance's own, on
placement estimates at the slow corner. R14a finished the stage with worst
slack -0.09 ns and hold +0.05 ns on the estimate.

2.2 Global route and route stage at e2a41c5 (R14e)
--------------------------------------------------

The global route and the route stage of e2a41c5 were run on 8 threads on
the clock-tree database of start 1, which the clock-tree inputs of
e2a41c5 leave unchanged. Its route-stage database is equal to R14's, byte
for byte. On it, sign-off's extraction (``signoff run --only parasitics``)
and ``make skew`` gave 0.486, 0.348 and 0.288 ns of ``clk`` skew at the
slow, typical and fast corners, and ``signoff run --only clocks`` passed
every clock item. Its one failure was the pending row of the clock-pin
slew, under which nothing failed any more::

    FAIL  clocks       16 of 17 items passed, 144 s
            fail pending/slew/*: nothing fails under the pending row dpll_array:clocks:slew/*: remove the row

R14 ran with that row in place, since its commit came before the trial.

2.3 The stopped starts (R14c, R14d)
-----------------------------------

Start 1 stopped in ``5_1_grt`` after the stock antenna repair's second
iteration, which rerouted a root trunk whose NDR the incremental route had
dropped for congestion::

    [INFO GRT-0015] Inserted 3 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_1_clk
    [ERROR GRT-0183] Net clknet_2_2_1_clk: heap underflow during 3D maze routing.

With one iteration (14f2e0f, trial R14d on start 1's clock-tree database)
the repair placed its diodes against two padded cells, and the stage's
placement check failed::

    [INFO GRT-0015] Inserted 102 diodes.
    [WARNING DPL-0011] Padding check failed (2).
    [ERROR DPL-0033] detailed placement checks failed.

Start 2 was stopped then. Since e2a41c5 the global route repairs no
antennas, and the detailed route's rounds, which legalize their diodes
under the padding, take every violation.

3 Release run
=============

With the pending list emptied (c31e928), ``signoff run
signoff/dpll_array.toml --release --out build/signoff/release -j 6`` was run
on R14's final database in a clean clone of c31e928 whose build folder is
R14's. It took 14 minutes::

    PASS  clocks       16 of 16 items passed, 264 s
    PASS  drc          3 of 3 items passed, 718 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpll_array: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv``
of R14. ``lock`` was not applicable for the reason of section 1;
``signoff lock`` in the project passed. The views were written again at
c5d0e6b, which adds the netlist with every cell, by ``make views`` from
R14's final database and sign-off's extraction; the hand-off LEF check and
its negative cases passed.
