.. ============================================================================
.. r27_trunk_reopen.rst
.. Run R27: release 1.0.1 with the ECO rounds' trunk reopen
.. ============================================================================

===========================================================
R27: release 1.0.1 with the ECO rounds' trunk reopen
===========================================================

1 Run
=====

R27 is ``make signoff NUM_CORES=14 RECORD=1 RELEASE=1`` in a fresh clone
with an empty build folder. It started at 15:28 at commit 46984c0 and was
stopped at 18:34, once its route stage had ended, and started again at
commit 5d43cba, which changes only the ECO stage's scripts (the trunk lock
and the trunk reopen of ``doc/closure.rst`` section 2), the documents and
``runs/``. The second make kept the stages up to the route, whose keys were
unchanged, and began at the ECO stage. Until 18:21 other work shared the
machine: the sign-off run on R26's final database (niced, until 17:19), the
reopen trial of ``r26_reset_sync.rst`` section 4 (4 threads) and a
synthesis of release 1.0's RTL.

The databases of R27 equal those of R26 byte for byte from synthesis to the
route stage (``1_synth.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb`` and ``5_3_fillcell.odb`` compared), so
the input delays on the reset pins that 46984c0 added to the constraints
changed nothing in the layout up to there.

==============================  =============  ========
Part                            Time           Minutes
==============================  =============  ========
Synthesis to global route       15:28 - 16:06  38
Trunks and trunk repair         16:06 - 16:21  15
Detailed route                  16:21 - 17:28  67
Antenna rounds 1 and 2          17:28 - 18:33  65
ECO round 1                     18:34 - 20:26  112
==============================  =============  ========

2 ECO round 1
=============

The repair locked 3,479 trunk cells during its detailed placement and
rerouted 688 nets. Its trunk pass still routed eight trunks again, since
ladders were missing at 48 trunk cells (antenna diodes of the route stage
and the repair's new loads), and the checks after the trunk repair went::

    [INFO FLW-0970] 10 markers only trunks can clear, 12 trunks reopened.
    [INFO FLW-0970] 1 markers only trunks can clear, 1 trunks reopened.
    [INFO FLW-0970] 0 markers only trunks can clear, 0 trunks reopened.

The three checks and the two reopen rounds took 47 minutes of the round
(18:59 to 19:46). The antenna rounds then
found 20, 3 and 0 net violations.

The router's checker (``drt::check_drc`` over the whole block, 2 threads,
20:28 to 20:32) found no marker of any kind on the round's result
(``5_4_eco_func.odb``), where R26's first round had left eight between
trunks.

ECO round 2 started at 20:26. On the extraction of round 1's result it read
setup -0.19 ns and hold -0.05 ns under the flow constraints, against -0.14
and +0.01 ns in R26's second round, so the rerouted trunks cost some of
round 1's gain. Its repair estimated +0.04 and +0.03 ns and rerouted 683
nets (R26: 77). Its trunk pass routed no trunk again, its check found no
marker, and its first antenna round found 7 net violations.

3 Resume at ECO round 2
=======================

R27 was stopped at 20:56, in the antenna rounds of ECO round 2. Commit
32c610c then let the ECO stage keep the rounds whose record matches
(``doc/closure.rst`` section 1). Round 1 had ended before that commit and
so had no record; its record was written by hand from the same fields that
the stage writes (ECO key, checksum of ``5_3_fillcell.odb``, checksum of
``constraints/dpll_array.sdc``, mode), after the stage key had been
recomputed by the top-level make. ``make signoff NUM_CORES=14 RECORD=1
RELEASE=1`` started again at 21:43 in the same clone and build folder at
32c610c, kept round 1 (its log reads ``eco: 5_4_eco_func kept, same key
and input``) and began round 2 again from its extraction.

4 Setup lost in ECO round 2's antenna repair
============================================

Round 2 (21:47 to 22:24) read setup -0.19 ns and hold -0.05 ns on its
input, as before the stop. It repaired the one setup miss, the path from
``engine[0].u_engine.block_ref`` to ``engine[0].u_engine.early_first``, to
an estimated +0.042 ns with two buffers, one resized cell and one pin swap,
fixed 43 hold misses with 3 delay cells, and rerouted 683 nets. Its trunk
check found no marker. Its first antenna round then found 7 nets over
their ratio and put 34 diodes on them, 21 of them on one net,
``_002430_``, driven by the 2-input AND ``_166032_`` (``sg13g2_and2_1``) on
that same path: its loads went from 6 cells to 27 pins, 0.251 pF, and the
gate's delay to 1.21 ns (cell counts from the round's input and output
databases). The hold round (22:24 to 22:55, shift constraints) found no
trunk marker. The electrical round then read, on the extraction of the
hold round's result under the flow constraints, setup -0.289 ns on that
one endpoint (TNS -0.29 ns). No round after round 2 repaired setup: the
electrical round repairs slew and capacitance only, and the gate's 1.58 ns
slew is inside its Liberty limit. The sign-off run would have failed on
it.

R27 was stopped at 23:21 in the electrical round. Commit f39d235 adds a
third timing round under the flow constraints after the hold round
(``doc/closure.rst`` section 1), and ``make signoff NUM_CORES=14 RECORD=1
RELEASE=1`` started again at 23:22 in the same clone and build folder. It
kept rounds 1 to 3 by their records and began with the new round.

5 Result
========

The third timing round (23:22 to 00:18) read setup -0.289 ns on the one
endpoint, resized one cell (estimate +0.043 ns), rerouted 38 nets, found no
trunk marker, and its antenna rounds found 2, 1 and 0 nets over their
ratio (7 diodes). The electrical round read setup +0.04 ns and hold
+0.03 ns on the extraction of its result and found nothing to repair; the
check round found no pin over its slew or capacitance limit. The GDS was
written at 00:30.

R27's own sign-off run (``signoff run signoff/dpll_array.toml --record``,
00:31 to 02:10, DRC 5,652 s) gave::

    SIGNOFF PASS dpll_array: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_update_interval_cycles=8 bench_latency_cycles=15 synth_cells=91835
      die_area_um2=2.6556e+06 core_area_um2=2.5069e+06 cell_area_um2=9.8985e+05
      wire_length_um=3.4572e+06 power_mw=50.852 period_ns=8.695 setup_slack_ns=0.043961
      hold_slack_ns=0.03005 timed_endpoints=34964 exceptions=13 excepted_endpoints=184
      max_delays_ns=28.695

Routing 6 of 6 (no short or spacing marker), LVS 11 of 11, DRC 3 of 3 with
the kit's extra rules, slack 36 of 36, bench 16 of 16, gate simulation 24
of 24, crossings 9 of 9 and mutants (survivor: ``apb_bridge`` mutant 6, as
before) passed. The run wrote its figures to ``runs/signoff.csv``. The flow
reports 61,261 instances and 1,508,547 um2 of placed design area (60%
utilization). ``r27_routed.png`` is the final GDS drawn by
``scripts/layout_picture.py`` at a width of 1,200 pixels.

The project's own manufacturability check (``scripts/mfg_report.py`` in
``make own-final``) failed on the same database::

    (a) clock trunk segments off Metal4/Metal5 or below double spacing
      trunk nets                      2095
      off Metal4/Metal5               0
      below double spacing            6
    MFG FAIL a=6 b=0 c=0

The six segments are three pairs of trunks closer than the trunk rule's
double spacing, though at or above the layers' own spacing, which is all
that the sign-off routing check and the router's checker hold rule nets
to: ``clknet_2_3_0_engine[1].u_engine.stage_clk[3]`` against
``clknet_2_2_0_engine[1].u_engine.stage_clk[5]`` on Metal4 (0.326 and
0.356 um) and against ``clknet_2_2_0_clk_regs`` on Metal5 (0.410 um), near
(1414, 560) and (1468, 557) um. These are the trunks that ECO round 1's
reopen routed again. The same check on the stage databases gives
a = 438 on ``5_3_fillcell.odb`` (437 trunk segments of clock-balance nets
on Metal2 and Metal3, where ladders were missing, and one below double
spacing; count (c) = 1 there), and a = 6 on the result of every ECO round
from round 1 on, so round 1's trunk passes moved the 437 segments to
Metal4 and Metal5 and its reopen left these six. The trunk reopen check
runs the router's checker, which does not see them.

The release run (``signoff run signoff/dpll_array.toml --release`` on the
same database, 02:10 to 02:30, DRC 1,175 s without the kit's extra rules,
which the command leaves out for a release of over 10,000 cells) gave::

    SIGNOFF PASS dpll_array: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check passing against the figures that the sign-off run
had just written. ``make views`` wrote the hand-off views, and the hand-off
LEF check (792 of 792 reserved tracks open) and its negative cases passed.
Of the own checks, grid, grid current, skew, skew on the extraction, reset
timing on the estimate and on the extraction, scan chains, scan shift and
the four-state check passed, and the manufacturability check failed as
above, so ``make signoff`` ended with an error (``signoff: some part
failed``). ``r27_excerpts.txt`` holds the excerpts of the sign-off run and
the own checks.

6 Open
======

Release 1.0.1 is not signed off: its sign-off and release runs passed, but
the manufacturability count (a) of the specification is 6, not 0. The ECO
rounds' trunk check now also reopens trunks below the trunk rule's spacing
(``flow/trunk_spacing.py``, ``doc/closure.rst`` section 2). A trial of
that check (``make -f flow/flow.mk trunk-reopen`` on a copy of R27's
``5_4_eco_func.odb`` in a build folder of its own, 8 threads, 02:21 to
02:51) found no marker that only trunks can clear, found the six segments and reopened the
three trunks; the trunk passes routed them again, and the second check
found no router marker of any kind and no trunk shape below double
spacing. The trial ran no pass for the other nets after it, as a real
round does. That script and
``scripts/mfg_report.py`` are part of the ECO stage's key, so the next
``make signoff`` runs every ECO round again (about 3.5 hours on 14
threads, then 1.5 hours of sign-off and release run).
