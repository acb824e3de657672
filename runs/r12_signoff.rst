.. ============================================================================
.. r12_signoff.rst
.. Run record: make signoff from a clean checkout at d06e70f, and its trials
.. ============================================================================

=======================================================
R12 make signoff from a clean checkout
=======================================================

1 Run
=====

R12 is one ``make signoff RECORD=1 NUM_CORES=8`` in a fresh clone of commit
d06e70f with an empty build folder, on 8 threads, started at 16:58 and not
stopped or moved to another commit. Three earlier starts of the same
command were stopped, and their build folders deleted, when the
trials of section 2 found faults in stages that they had not reached yet:

=========  ===============  ================================================
Start      Commit           Stopped
=========  ===============  ================================================
1          6868c59          in the route stage, once a trial of the first
                            ECO round's routing (R12a) showed its trunk
                            passes running stubborn-tile iterations of 9
                            minutes each on markers that only the other
                            nets' pass can clear (fix 8fd7478: ECO trunk
                            passes capped at four iterations)
2          8fd7478          in the route stage's fill, once R12a showed the
                            ECO's changed nets keeping stale guides
                            (fix a182635)
3          a182635          in synthesis, once R12a showed the remade nets
                            stopping the global router with GRT-0183
                            (fix d06e70f)
=========  ===============  ================================================

The run took 223.7 minutes (16:58 to 20:42, by the log's file times).
Synthesis to global routing took 18 minutes, the route stage 34 (its trunk
passes 4, the other nets' pass 23, two antenna rounds and the fill 7), the
four routed ECO rounds 51, 27, 15 and 22, the check round, fill and GDS 4,
the sign-off run 47 (its DRC 46.8 minutes, beside the other checks), and
the views and own checks 6.

Verdict of ``signoff run signoff/dpll_array.toml --record``::

    FAIL  electrical   19 of 20 items passed, 92 s
            fail pending/*: nothing fails under the pending row dpll_array:electrical: remove the row
    PASS  slack        36 of 36 items passed, 95 s
    FAIL  clocks       14 of 16 items passed, 189 s
            fail slew/func/typ_1p20V_25C: 340.12 ps (at most 150), engine[2].u_engine.u_multiplier.product[10]$_DFF_P_/CLK; 5 of 6508 pins over
            fail slew/shift/typ_1p20V_25C: 340.12 ps (at most 150), engine[2].u_engine.u_multiplier.product[10]$_DFF_P_/CLK; 5 of 6508 pins over
    PASS  lvs          11 of 11 items passed, 554 s
    PASS  drc          3 of 3 items passed, 2806 s
    SIGNOFF FAIL dpll_array (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every electrical item passed; the one failure is the pending row of R08's
capacitance miss, under which nothing failed any more, and which is removed
since. The clock-pin slew is open (``signoff/pending``). Own checks of
``make own-final``: grid, grid current, extracted skew source, scan chains,
scan shift and the four-state check passed; the manufacturability report
and the skew failed:

::

    off Metal4/Metal5               99
    below double spacing            25
    MFG FAIL a=124 b=1 c=0
    skew clk func slow 0.613 limit 0.600 FAIL extracted
    skew clk func typ 0.419 limit 0.600 PASS extracted
    skew clk func fast 0.339 limit 0.600 PASS extracted

The hand-off LEF check passed on both LEFs (792 reserved tracks open) and
its negative cases failed as they must. Short excerpts of the sign-off
report are in ``r12_excerpts.txt`` (``make excerpts RUN=R12``); the routed
layout is ``r12_routed.png``.

1.1 Figures
-----------

======================================  ==========================================
Figure                                  R12
======================================  ==========================================
Setup, func, slow                       +0.022 ns (typical +2.767, fast +3.228)
Hold, worst (fast, func and shift)      +0.020 ns (slow +0.060, typical +0.065)
Shift setup, slow                       +19.001 ns
Placed cells, cell area                 59,497; 958,727 um2 (58.9% of the core
                                        with the SRAMs)
Global route overflow                   0 on every layer
Router violations, DRC, LVS             0, clean, clean
Static IR drop                          0.26% (3.09 mV)
Power (typical, workload)               48.7 mW, 19.0 mW of it in the clock tree
Clock latency, slow                     2.572 ns
Core skew (own script), slow            0.613 ns (limit 0.600)
SRAM clock to capture flops             0.092 ns worst (limit 0.200)
Clock-pin slew, typical                 340 ps on 5 pins (limit 150)
Manufacturability a, b, c               124, 1, 0
Coverage, mutants                       99.7% lines, 99.2% branches; 29 of 30,
                                        19 of 20 in control
======================================  ==========================================

1.2 Flow figures
----------------

=============================  ===================================================
Stage                          R12
=============================  ===================================================
Clock tree                     worst slack -0.05 ns, hold +0.04 ns after the
                               flow's repair (estimate)
Route stage                    trunk pass 2,962 to 0 router violations, trunk
                               repair 19 to 0, 1,379 trunks held FIXED, other
                               nets beside 157,413 blockages 23,078 to 0,
                               antenna rounds 129 to 0 and then none;
                               ``mfg_report.py`` on its layout a = 3, b = 8
ECO round 1 (flow SDC)         sign-off extraction -0.45 ns before; 4 leaves
                               split, 18 SRAM outputs buffered, repair; +0.03 ns
                               on the repair's estimate; 956 nets made again
ECO round 2 (flow SDC)         -0.22 ns before, +0.08 ns estimated; 211 nets
ECO round 3 (shift, hold)      hold +0.02 ns before, 4 endpoints under the
                               margin repaired; 23 nets
ECO round 4 (electrical)       2 slew and 2 capacitance misses repaired; 18 nets
ECO check                      no pin over its slew or capacitance limit on the
                               final extraction
=============================  ===================================================

The blockage count of the route stage came from ``flow/trunk_guard.py`` at
d06e70f, whose output order followed Python's string hash; the same
database gave 157,410 and 157,437 blockages in two runs. The blockages'
union is the same, but the run does not repeat exactly at that step. The
script repeats since 3a62605.

1.3 Misses and their causes
---------------------------

- Clock-pin slew: the tree builder hung each of the five registers on a
  level-6 branch net of ``clk_regs`` (clknet_6_25_0, 6_26_0, 6_28_0, 6_30_0,
  6_31_0) whose driver stands 230 to 480 um away, beside five leaf buffers;
  with a register among its loads such a net takes no trunk rule and runs
  1,024 to 1,529 um on Metal2 to Metal4. The ECO's clock split takes only
  nets with two or more register sinks, so it left them.
- Skew: 0.613 ns at the slow corner, latest
  ``engine[0].u_engine.sweep_entry[5]`` at 2.961 ns, earliest
  ``engine[2].u_engine.early_timestamp[10]`` at 2.348 ns; not yet traced.
- Manufacturability: the route stage left a = 3 (Metal3 of
  ``clkbal_0_114_net19302``, a trunk between a delay cell and the leaf
  buffer that abuts it, routed again by an antenna round with every layer)
  and b = 8 (diodes of the antenna rounds against padded cells). The ECO
  rounds, with the trunks that they changed left free and no blockages,
  brought a to 124 (99 off-layer shapes, among them 10 of
  ``clkbal_0_9_net19197`` and 7 of ``clkbal_0_160_net19348``; 25 below
  double spacing). On the final layout b is 1 (diode ANTENNA_190 against a
  padded cell); the eight diodes of the route stage no longer abut padded
  cells there, and which step moved them was not traced.

2 Trials
========

2.1 ECO routing on R10d's first round (R12a)
--------------------------------------------

The ECO's routing sessions were run on the incremental global route that
R10d's first ECO round wrote (``5_4_eco_func_grt.odb``), 4 threads.

- Trunk passes at the old cap of ten iterations: 421, 141, 119 and 78
  router violations in iterations 0 to 3 (under 5 minutes together), then
  49 from iteration 5 on, each stubborn-tile iteration 9 minutes. With the
  cap at four (8fd7478) the trunk pass and the trunk repair each stop after
  iteration 4.
- The other nets' pass then stood between 14 and 68 violations for 64
  iterations. Its report: shorts between trunk nets and the Metal4 supply
  pins and obstructions of the state RAMs, and between an SRAM read-data
  net and those pins. A script on the round's global route found 192 of
  the 563 changed nets (nets that kept their name and database object) with
  a pin over 1 um outside their guides, and none of the 55 nets that the
  round made. Among them: ``clknet_5_4_0_clk_regs``, whose 5 guides were
  those of the route stage, while the clock split had given it a leaf copy
  470 um away across engine 0's state RAM; and SRAM read-data nets whose
  new repeaters stood 100 to 176 um from their guides. The ECO had marked a
  changed net for the incremental global router by taking one pin off and
  putting it back, and the router did not route such a net again.
- With every changed net made again (a182635) the global route stopped
  with GRT-0183 (heap underflow in the maze stage) on
  ``clknet_5_14_0_clk_regs``, a trunk across an SRAM, under the trunk rule.
  With the rule put back only after the global route (d06e70f): no error,
  8 changed nets with a pin between 1 and 20 um outside their guides and
  none further; the other nets' pass converged to 0 violations, the
  antenna checker then found none, and the fill and the unrouted check
  passed.

2.2 Route pass beside fixed trunks with blockages (R12b)
--------------------------------------------------------

On the trunk-repaired database of start 2 (commit 8fd7478, trunks FIXED),
the route pass for the other nets was run on 3 threads with the blockages
of ``flow/trunk_guard.py``: 157,410 blockages from 30,765 trunk shapes of
1,379 trunks. Router violations 23,071, 2,382, 1,697, 64, 3, 3, 0 (start 2's
own pass without blockages, on 8 threads: 23,430, 2,272, 1,616, 92, 3, 3,
0). ``scripts/mfg_report.py`` on the result, before the antenna rounds:

::

    off Metal4/Metal5               0
    below double spacing            0
    MFG PASS a=0 b=0 c=0

An antenna round on that result (7 violations, then 0) gave a = 3, b = 6:
the three shapes are Metal3 wire of ``clkbal_0_114_net19302``, a trunk
between a delay cell and the leaf buffer that abuts it, which took a diode
and was routed again with every layer; the six padding misses are diodes
that ``repair_antennas`` placed against padded cells although the padding
was set (it is not, in d06e70f's antenna rounds). With the new diodes
legalized again under the padding and every other cell locked (51cf9ac),
the same round gave a = 3, b = 0.

2.3 ECO round with fixed trunks and blockages (R12c)
----------------------------------------------------

On R12a's database after the trunk passes, the trunks were held FIXED and
the other nets routed beside blockages (161,674), 3 threads: router
violations 3,727, 804, 751, 11, 0. The report then read a = 94 (81 off
Metal4 and Metal5, 13 below double spacing), b = 0, c = 0, from an input
whose route stage (R10d, trunks not fixed) had left 138 shapes; it is no
count of the method on a clean route stage. Commit c11ed69 holds the
trunks fixed and uses the blockages in every ECO round; R12 ran before it.

2.4 A start of the present flow (R13)
-------------------------------------

``make eco NUM_CORES=4`` in a clean clone of 51cf9ac, started beside R12's
ECO and sign-off at the lowest priority and stopped in its first
ECO round. Its route stage: trunk pass, trunk repair and 1,379 trunks held
FIXED as in R12; the other nets beside the blockages, 23,072, 2,370, 1,671,
65, 3, 3, 0 router violations; one antenna round (108 to 0), whose diodes
were legalized again under the padding. ``mfg_report.py`` on the route
stage's layout: a = 3 (the same Metal3 shapes of ``clkbal_0_114_net19302``
as in R12), b = 0, c = 0. First ECO round (before repair -0.45 ns, 961
nets made again): trunk passes stopped at 70 and 78 violations after their
four iterations; the trunks were then held FIXED and the other nets routed
beside the blockages, 5,883, 773, 622, 17, 0. Its first antenna round
stood at 2 router violations after nine iterations (725, 41, 23, 5, 5, 2,
2, 2, 2) when the run was stopped, so the round's layout was not measured.
