.. ============================================================================
.. runs.rst
.. Table of flow runs of dpll_array
.. ============================================================================

==========
Flow runs
==========

Runs R01 to R03 used ``make -f flow/flow.mk place place-timing`` on 8
threads. Timing is at the slow corner (1.08 V, 125 C) with 5% derates,
0.26 ns setup uncertainty on clk and ideal clocks, read from the flow SDC.
The runs are listed below. A dash marks a figure that the stage does not
give.

====  =======  ===============  ==========  =========  ======  ========  =====  ===========  ==============
Run   Engines  Stage reached    WNS (ns)    TNS (ns)   Hold    Overflow  DRC    Cells        Area (um2)
====  =======  ===============  ==========  =========  ======  ========  =====  ===========  ==============
R01   4        detailed place   0.00        0.00       \-      \-        \-     71,318       1,782,212
R02   3        detailed place   0.00        0.00       \-      \-        \-     53,402       1,207,105
R03a  3        detailed place   -2.36       -3,166     \-      \-        \-     54,601       1,338,654
R03   3        detailed place   0.00        0.00       \-      \-        \-     54,601       1,338,654
R04   3        clock tree       -4.49       \-         -0.59   \-        \-     \-           1,445,921
R05   3        detailed route   -0.13       -0.18      \-      0         \-     58,616       1,464,530
R06   3        GDS, sign-off    -0.417      -3.48      +0.023  0         855    60,245       1,502,681
R08   3        GDS, sign-off    +0.084      0.00       +0.029  0         0      60,324       1,503,980
R10a  3        trunk reroute    \-          \-         \-      \-        0      \-           \-
R10b  3        detailed route   \-          \-         \-      \-        0      \-           \-
R10c  3        trunk route      \-          \-         \-      \-        0      \-           \-
R10d  3        ECO round 1      -0.55       -5.30      \-      \-        0      \-           \-
R10e  3        detailed route   \-          \-         \-      \-        0      \-           \-
R10f  3        detailed route   \-          \-         \-      \-        0      \-           \-
R11   3        detailed route   -0.04       -0.04      \-      0         0      \-           1,475,645
R12a  3        ECO route        \-          \-         \-      \-        0      \-           \-
R12b  3        detailed route   \-          \-         \-      \-        0      \-           \-
R12c  3        ECO route        \-          \-         \-      \-        0      \-           \-
R12   3        GDS, sign-off    +0.022      0.00       +0.020  0         0      59,497       1,477,428
R13   3        ECO round 1      \-          \-         \-      \-        0      \-           \-
R14a  3        clock tree       -0.09       -0.09      +0.05   \-        \-     \-           \-
R14b  3        clock balance    \-          \-         \-      \-        \-     \-           \-
R14c  3        global route     \-          \-         \-      \-        \-     \-           \-
R14d  3        global route     \-          \-         \-      \-        \-     \-           \-
R14e  3        detailed route   \-          \-         \-      0         0      \-           \-
R14   3        GDS, sign-off    +0.056      0.00       +0.026  0         0      59,703       1,481,209
R15   3        GDS, sign-off    +0.056      0.00       +0.026  0         0      59,703       1,481,209
R16a  3        ECO to GDS       \-          \-         \-      \-        0      \-           \-
R16b  3        ECO global rt    \-          \-         \-      \-        \-     \-           \-
R16c  3        ECO detail rt    \-          \-         \-      1,610     90     \-           \-
R16d  3        ECO trunk route  \-          \-         \-      0         19     \-           \-
R16   3        ECO, sign-off    -12.457     -278.1     -0.109  0         0      60,108       \-
R17b  3        ECO repair rd 1  -22.581     -338.9     \-      0         0      \-           \-
R17d  3        ECO repair rd 1  -19.572     -438.1     \-      0         0      \-           \-
R17   3        ECO, sign-off    -2.691      -27.26     +0.021  0         0      60,283       \-
R18b  3        ECO, part s-o    -0.964      -7.006     +0.022  0         \-     60,121       \-
R18d  3        ECO, sign-off    -0.423      -1.981     +0.022  0         1      60,157       \-
R19x  3        ECO check rd     -0.423      -1.92      +0.022  \-        0      \-           \-
R19y  3        ECO, sign-off    +0.030      0.00       +0.022  0         0      60,172       \-
R21   3        ECO repair rd 1  \-          \-         \-      \-        1      \-           \-
R22   3        ECO, sign-off    +0.028      0.00       +0.022  0         0      60,185       \-
R23b  3        1.0 GDS, 14 thr  \-          \-         \-      \-        \-     59,703       1,481,209
R23   3        ECO repair rd 1  -0.568      -1.00      +0.022  \-        0      \-           \-
R23g  3        ECO detail rt    \-          \-         \-      \-        0      \-           \-
R24   3        ECO, sign-off    +0.025      0.00       +0.023  0         0      60,225       \-
R25   3        global route     \-          \-         \-      4,257     \-     \-           \-
R26   3        GDS, sign-off    +0.090      0.00       +0.031  0         2      61,160       1,507,370
R27   3        GDS, sign-off    +0.044      0.00       +0.030  0         0      61,261       1,508,547
R28   3        ECO hold round   \-          \-         \-      \-        0      \-           \-
R29   3        GDS, sign-off    +0.049      0.00       +0.031  0         0      61,163       1,507,431
====  =======  ===============  ==========  =========  ======  ========  =====  ===========  ==============

R03 ran at commit 2334b61. Area is the placed design area that the flow
reports (cells and macros). R05 figures are from global routing (no
extraction) and its detailed route stopped in antenna repair. R06 figures
are sign-off's, with extracted parasitics at the slow corner (hold at the
fast one) and DRC from the kit's deck; its layout equals that of commit
4d4fe5d (run R07). Records: ``r01_trial_e4.rst`` (R01 and the engine count),
``r03_scan.rst`` (R02, R03a and R03), ``r04_cts_trial.rst`` (R04, a
clock-tree trial without repair, timed with the sign-off SDCs),
``r05_first_route.rst`` (R05), ``r06_full_pass.rst`` (R06, R07 and the
first sign-off run), with the routed layout in ``r06_routed.png``;
``r08_signoff.rst`` (R08, ``make signoff`` from a clean checkout with the
ECO stage on sign-off's extraction), with the routed layout in
``r08_routed.png``. R08 figures are sign-off's, like R06's.
``r09_rc_correlation.rst`` (R09) compares the flow's parasitic estimate
with sign-off's extraction on R08's databases and fits the layer RC that
the flow reads since; it is no flow run. ``r10_trunk_ladders.rst`` (R10a,
R10b) triages the clock-trunk shapes of R08 and records the ladder trials
on R08's databases and on R11's global route (R10c to R10f); its DRC
column is the router's own count, and R10d's WNS and TNS are sign-off's
extraction of its routed layout before the first ECO round repaired it.
``r11_trial.rst`` (R11) is a trial ``make signoff`` at 17f2e9d that stopped
in the first antenna round of the route stage; its WNS and TNS are the
flow's own at global route, with the fitted RC.

``r12_signoff.rst`` (R12, ``make signoff`` from a clean checkout at
d06e70f, in one run; R12a to R12c, the trials of the ECO's routing and of
the trunk blockages that came before and beside it; R13, a start of the
flow at 51cf9ac on 4 threads, stopped in its first ECO round),
with the routed layout in ``r12_routed.png`` and the
sign-off excerpts in ``r12_excerpts.txt``. R12 figures are sign-off's, like
R08's; its DRC column is sign-off's DRC, the trials' the router's own count.

``r14_signoff.rst`` (R14, ``make signoff`` from a clean checkout at
e2a41c5, in one run; R14a and R14b, trials of the clock-tree stage on R12's
placement; R14c, a start at bc11f53 that stopped in global routing; R14d,
the global route at 14f2e0f on R14c's clock tree, which failed its
placement check; R14e, the global route and route stage at e2a41c5 on the
same clock tree, equal to R14's), with the routed layout in
``r14_routed.png`` and the sign-off excerpts in ``r14_excerpts.txt``. R14a
figures are the flow's estimate after its repair; R14's are sign-off's.

``r15_signoff.rst`` (R15, ``make signoff`` from a clean checkout at
067d857, in one run, with verdict SIGNOFF PASS, and the release run on its
database) is the run of release 1.0. Its final database equals R14's byte
for byte, so ``r14_routed.png`` is its layout picture too; its sign-off
excerpts are in ``r15_excerpts.txt``.

``r16_eco_trials.rst`` (R16a to R16d, trials of the release 1.1 ECO on
R15's final database, and R16, its first complete ECO layout and sign-off
run) records the ECO of release 1.1, with the ECO's layout in
``r16_eco_routed.png``. R16's figures are sign-off's on its final database,
with sign-off's DRC; the trials' DRC column is the router's count, and
their overflow is that of the incremental global route after ten
congestion rounds.

``r17_eco_repair.rst`` (R17p, R17g, R17a to R17d, R17f and R17) records the
ECO with repair rounds of its own, with R17's layout in
``r17_eco_routed.png``. R17b's figures are its first repair round's timing
of sign-off's extraction of the routed patch, R17d's are sign-off's on that
routed patch, and R17's are sign-off's on its final database.

``r18_eco_capacity.rst`` (R18p, R18 and R18b to R18d) records the ECO
routed on the free tracks as they are, with R18d's layout in
``r18_eco_routed.png`` and its sign-off excerpts in ``r18d_excerpts.txt``.
R18b's figures are a partial sign-off's (parasitics, slack, electrical,
clocks and frozen) on its final database; R18d's are sign-off's, whose DRC
passed, and its DRC column counts the one short that routing and LVS
found.

``r19_eco_route_parasitics.rst`` (R19p, R19, R20, R19x, R19y and R21)
records the ECO with a checked route and re-annotated repair rounds, with
R19y's layout in ``r19y_eco_routed.png`` and its sign-off excerpts in
``r19y_excerpts.txt``. R19x's figures are its check round's timing of
sign-off's extraction under the flow constraints; R19y's are sign-off's on
its final database; R21's DRC column is the router's count after two
rip-ups, on which its first round's route check failed.

``r22_eco_macro_guard.rst`` (R22a to R22e and R22) records the ECO whose
routes keep off Metal5 over the SRAMs, with R22's layout in
``r22_eco_routed.png`` and its sign-off excerpts in ``r22_excerpts.txt``.
R22's figures are sign-off's on its final database, from ``make
eco-layout`` of the released database with the scripts of commit 8a99bef.

``r23_eco_route_time.rst`` (R23a to R23d, R23g, R23 and R24) records where
the ECO's layout time went and the scripts that cut it, with R24's layout
in ``r24_eco_routed.png`` and its sign-off excerpts in
``r24_excerpts.txt``. R23's figures are its first repair round's timing of
sign-off's extraction of its routed patch under the flow constraints;
R23g's DRC column is the router's count at the end of its route; R23b is
release 1.0's layout rebuilt on 14 threads, whose final database equals
R15's byte for byte, so its cells and area are R15's; R24's
figures are sign-off's on its final database, from ``make eco-layout`` of
the released database with the scripts of commit eac9555.

The RTL of release 1.0 is frozen from commit 4d4fe5d. Later RTL changes need
a reason from a report, a review or a failing test; release 1.1 changes it
only through the patches in ``eco/``.

``r26_reset_sync.rst`` (R25 and R26) records the first layouts of release
1.0.1, the sampled resets. R25's overflow is that of a probe global route of
one iteration on its clock-tree database; the run itself was stopped in
global route. R26's figures are those of ``signoff run`` on its final
database with the constraints of commit 46984c0, whose RTL is R26's; its
DRC column is the kit deck's count (two Metal5 spacing markers), and the
routing check found six shorts besides, all between clock trunks, so its
sign-off failed.

``r27_trunk_reopen.rst`` (R27) records the layout of release 1.0.1 with the
ECO rounds' trunk reopen and the third timing round. Its timing and DRC
figures are those of its own sign-off run, which passed; the project's
manufacturability check failed on the same database with count (a) = 6,
three pairs of clock trunks below the trunk rule's double spacing.

``r28_trunk_spacing.rst`` (R28) records a start of the flow with the trunk
spacing reopen, on R27's route stage. It ended in its hold round and left
no database; its DRC column is the router's count at the end of its second
ECO round, whose result the manufacturability check passed.

``r29_trunk_gate.rst`` (R29) records the layout of release 1.0.1 with the
antenna rounds' trunk passes and the trunk check after the last antenna
round of every detailed route, with the layout picture in
``r29_routed.png`` and the sign-off excerpts in ``r29_excerpts.txt``. Its
figures are those of its sign-off run, which passed, as did its release
run and every own check, the manufacturability counts a = b = c = 0
among them. It is the run of release 1.0.1.
