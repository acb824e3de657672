.. ============================================================================
.. r23_eco_route_time.rst
.. Run record: the release 1.1 ECO's run time, R23 and R24
.. ============================================================================

=================================================
R23 and R24: where the ECO's time goes, and fixes
=================================================

1 Runs
======

At R22's times a ``make signoff`` of release 1.0 and the ECO would take
about 7.5 hours (``runs/r22_eco_macro_guard.rst`` section 5). The runs
below looked for where the ECO's 259 minutes went and changed the scripts
at the causes. None of them is a
``make signoff`` from a clean checkout, so none of them signs release 1.1
off. All start from the final database of run R15 (release 1.0).

======  ===========================================  =====================================================
Run     Change                                       Outcome
======  ===========================================  =====================================================
R23b    release 1.0's layout rebuilt with            every database of the flow byte for byte equal to
        ``NUM_CORES=14`` (``make final``), beside    R15's at 8 threads, ``6_final.odb``, ``6_final.v``
        other runs                                   and ``6_final.def`` included; the GDS differs only
                                                     in its time stamps (section 6)
R23c    R22's second repair round's route again,     the 3 violations that stayed from the 5th to the
        with the router's report after each pass     32nd pass lie on one round net beside a Metal4
        (``-drc_report_iter_step 1``), 6 threads     clock trunk and its guard at the engine 0 history
                                                     SRAM's corner (section 4); stopped after 6 passes
R23a    the round before the route (section 3) on    first attempt: a pin swap in the second setup pass
        R22's placement, 8 threads                   was refused on a dont-touch net (ODB-0372); second:
                                                     two released cells left sized up by that pass
                                                     overlapped their neighbours (DPL-0033); third, with
                                                     both fixed: -5.67 ns to -0.14 ns, 104 cells added
R23     ``make eco-layout`` at commit 8baf584 (the   section 3; stopped in its first round's route to
        round before the route), 14 threads          start R24
R23d    R23's round before the route with            299 buffers in 221 nets, 324 cells in all, and
        ``-max_wire_length 300`` on the ECO's nets,  its patch route still had 432 violations after 8
        then the patch's route, 6 threads            passes; stopped, not kept
R23g    R22's second round again with the            routed in 7 minutes, against 63 in R22 (section 4)
        detailed router's blockages in its global
        route, 6 threads
R24     ``make eco-layout`` at commit eac9555 (the   section 5
        round before the route, and the blockages
        in every ECO global route), 14 threads
======  ===========================================  =====================================================

2 Where R22's time went
=======================

R22's layout took 259 minutes on 8 threads beside other runs. Its
detailed router's sessions took 215 of them: the patch's route 37 and its
first antenna round 51, the first round's route 18 and antenna round 32,
the second round's route 63. In each session the router's first three
passes run on many threads, about 3 minutes each at 8 threads; what made
the sessions long was the tail, in passes on few tiles: the "guides
tiles" passes ran on one thread (7 minutes each in the second round's
route), and the "stubborn tiles" passes took 4 to 9 minutes each on 4 to
6 threads. The second round's route, 15 nets, had 3 violations from its
5th pass and spent 42 minutes on them until its 32nd. The first repair
round on the routed patch found -4.16 ns, added 69 cells and took 63
minutes with its route and antenna rounds.

3 The round before the route
============================

R23 runs the ECO's repair round once on the placed patch before its
route (``flow/eco_repair.tcl`` with ``ECO_PREROUTE``, ``doc/closure.rst``
section 5 step 6): the nets that the patch left take release 1.0's own
extraction, the patch's nets their placement estimate at the scale 1.3
(the scale of every round of R22). The trial R23a on R22's placement
found two faults of the second setup pass of every round, which R22 had
not met: with ``-sequence`` alone the pass still swapped pins, and the
database refused the swap on a released (dont-touch) net; and the pass
sized up released cells as it buffered, which then overlapped their
neighbours. The pass now keeps pin swapping, cloning and buffer removal
off, and released cells that it sized up go back once more.

In R23 the round took 4 minutes and repaired -5.67 ns to -0.14 ns on the
estimate with 104 cells (31 released cells sized up by the repair went
back). The patch's route took 35 minutes; its first antenna round (29
nets, 32 diodes) took 54, with 12 to 2 violations left through its 5th to
19th passes, and its second found none. On the routed patch the first
round found -0.57 ns (R22: -4.16 ns) and added 5 cells (R22: 69). Its
route had 55 violations left after 4 passes and 14 minutes when R23 was
stopped to start R24.

R23d tried a bound of 300 um on the ECO's wires in the round before the
route, since most nets that took a diode in R22 had a half perimeter of
300 um or more: it added 324 cells, and its patch route still had 432
violations after 8 passes, so it was stopped and not kept.

4 The detailed router's blockages in the global route
=====================================================

R23c routed R22's second round again and wrote the router's report
after each pass. From the 3rd pass all 27 violations lay at the engine 0
history SRAM's lower right corner (x = 1,464 to 1,493 um, y = 237 to
263 um; the macro spans x = 1,048.32 to 1,464.96 um from y = 257.04 um);
the last 3, kept from the 5th pass, were shorts of one round net
(``net21032``, a buffer of the round) with a Metal4 clock trunk
(``clknet_6_33_0_clk_regs``) and with its guard at (1,466.1, 254.8) um,
just outside the corner. The guards of
``flow/trunk_guard.py`` and the Metal5 blockages of
``flow/macro_guard.py`` exist for the detailed router's sessions only, so
the ECO's global routes gave nets tracks that the detailed router then
found blocked.

R23g repeated R22's second round with the same blockages in place during
its global route (175,699 of them, written for the database that the
round starts from). The repair was the same (8 cells, 15 nets); the route
had 229 violations after its first pass (R22: 333), 25 after its second
and none after its fourth, in 6.6 minutes against R22's 63.5. Its antenna
round then had one violation, and was still at 4 violations after 15
minutes when R23g was stopped: that round's global route, inside
``repair_antennas`` in the route stage's script, did not see the
blockages. Commit eac9555 therefore puts the blockages into every global
route of the ECO (``eco_guards_begin`` in ``flow/eco_nets.tcl``: the
patch's, the round before the route, the repair rounds and a rip-up) and
runs the ECO's antenna rounds in ``flow/eco_antenna.tcl``, the route
stage's antenna round with the blockages in place from before
``repair_antennas``. Release 1.0's route stage keeps its own script.

5 R24
=====

R24 is ``make eco-layout NUM_CORES=14`` in a work tree of commit eac9555
from the released database, started at 20:58 with no other layout run
beside it (a local CI run and the records' work ran beside its later
part). Its layout took 97 minutes, against R22's 259 on 8 threads:

==============================================  =======  ===============================================
Step                                            Minutes  Outcome
==============================================  =======  ===============================================
patch, placement and global route               2        531 cells added, 167 removed, 1,151 nets
release 1.0's extraction, round before route    4        -5.67 ns to -0.14 ns on the estimate, 104 cells
trunks and their repair                         4
other nets                                      24       0 violations after 9 passes
antenna rounds                                  32       31 nets, 44 diodes, then none; 23 minutes of
                                                         it in one pass on one thread
round 1 on the routed patch                     14       -0.370 ns, 8 cells, 19 nets; route 5 minutes,
                                                         one antenna round (1 diode) 4
round 2                                         7        -0.001 ns (flow constraints), 1 cell, 2 nets
round 3                                         3        -0.001 ns; the repair changed no net
hold round (shift constraints)                  3        nothing to repair
check round                                     3        no pin over a limit; setup -0.001 ns, hold
                                                         +0.023 ns under the flow constraints
fill, report, GDS, frozen list                  3        the frozen list matches 167 removed and 531
                                                         added cells
==============================================  =======  ===============================================

Every route of R24 ended with no router violation, so no rip-up ran. The
one slow pass of its patch's antenna round ran one worker on one thread
for 23 minutes; the router gives no reason in its log.

R24's sign-off ran twice on its final database, side by side in its work
tree, beside a local CI run: ``signoff run signoff/dpll_array_eco.toml
--record`` from 22:39, which ended at 23:34 with SIGNOFF PASS (29 checks
passed; lock, rebuilt, levels and faults not applicable, and record
not applicable in a run that writes it: 15 figures written; DRC with the
kit's extra rules 3,051 s), and ``signoff run
signoff/dpll_array_eco.toml --release --out
build/signoff/dpll_array_eco_release`` from 22:41, which ended first, at
22:54 (its DRC 790 s, 3 of 3 items), with SIGNOFF FAIL: 29 checks passed
and only ``record`` failed,
since ``runs/signoff.csv`` had no row of ``dpll_array_eco`` yet (lock,
rebuilt, levels and faults not applicable; the work tree has no locked
folder beside it). The command refuses ``--release`` with ``--record``
(SIGNOFF ERROR: "CI and releases compare figures with the record; write
it in a run of your own"), so ``make signoff RELEASE=1`` now runs the
release beside the recorded run, against the committed record. Sign-off's
figures on R24's database (the release run's report):

==================================  =============================  =============================
Figure                              R24                            R22
==================================  =============================  =============================
Setup, slow corner                  +0.025 ns                      +0.028 ns
Hold, fast corner                   +0.023 ns                      +0.022 ns
Clock-pin slew                      80.9 ps                        80.9 ps
Routing, LVS, DRC (extra rules)     clean                          clean
Cells added, removed                644, 167                       608, 167
Cells moved, resized                0, 0                           0, 0
Nets rerouted (goal 2,620)          2,230                          2,160
Cells placed, utilization           60,225, 59.36%                 60,185, 59.34%
Power (typical, workload), IR drop  48.8 mW, 0.26%                 48.9 mW, 0.26%
Coverage, mutants                   99.7% / 99.2%, 28 of 30, 20    99.7% / 99.2%, 28 of 30, 20
                                    of 20                          of 20
==================================  =============================  =============================

``make own-eco`` on R24's database passed every check: manufacturability
a = b = c = 0, core skew 0.493 ns slow and 0.240 ns fast, SRAM skew
0.074 ns or less, grid and grid current, scan chains of 813 to 832 flops
(2.34% apart) with a lockup latch, shift through all 8 chains, and the
four-state check of the patched RTL. ``make views-eco`` wrote release
1.1's views from it, and the hand-off LEF check passed with its negative
cases (792 reserved tracks checked, none blocked).

6 Release 1.0 at 14 threads
===========================

R23b rebuilt release 1.0 from RTL in a work tree of commit 5541921 with
``NUM_CORES=14`` (``make cts``, ``make route``, ``make final``, each at
14 threads, beside R23 and the other trials). Every database that the
flow writes equals R15's byte for byte: synthesis, floorplan, the global
placement (``3_3_place_gp.odb``), detailed placement, the clock tree,
global and detailed route, ``5_route.odb`` after the repair rounds, and
``6_final.odb``, ``6_final.v`` and ``6_final.def``. ``6_final.gds`` has
the same size and differs in 2,184 bytes, all in the time stamps of its
library and structure headers. So release 1.0's layout does not depend on
the thread count, and ``make signoff NUM_CORES=14`` rebuilds the released
database.

7 Open
======

No ``make signoff`` of release 1.0 and the ECO together has run, so
release 1.1 is not signed off. At R24's times a ``make signoff
NUM_CORES=14 ECO_NUM_CORES=14 RECORD=1 RELEASE=1`` from a clean checkout
should take about five hours: release 1.0's layout about 105 minutes (133
on 8 threads in R15, of which about 95 in the detailed router's sessions,
which ran about 1.5 times faster at 14 threads in R24), the ECO's layout
about 100 beside release 1.0's sign-off, the ECO's recorded and release
sign-off runs side by side about 60, and the views and own checks 10. This
is an estimate, not a measured run.

The detailed router still spends much of the ECO's route time in single
passes on one thread: 23 of the 32 minutes of R24's patch antenna round,
and 11 of the 24 minutes of its other nets' route. The antenna round's 31
nets are long nets of the patch, rerouted whole after their diodes go in.
