.. ============================================================================
.. r29_trunk_gate.rst
.. Run R29: release 1.0.1 with the trunk check after the antenna rounds
.. ============================================================================

==================================================================
R29: release 1.0.1 with the trunk check after the antenna rounds
==================================================================

1 Run
=====

R29 is ``make signoff NUM_CORES=14 RECORD=1 RELEASE=1`` in a clone of main
with an empty build folder, on a machine that ran nothing else. It started
at 00:46 at commit 737432b and was stopped at 01:11, when its global route
had ended, and started again at 01:11 in the same clone at commit 75db060,
which changes only the route stage and the ECO stage (``flow/flow.mk``,
``flow/detail_route.tcl``, ``flow/trunk_spacing.py``). The stage keys of
synthesis, floorplan, placement, clock tree and global route were the same
at both commits, so the second start kept those stages and began at the
route stage. The commits after 75db060 change tests, documents and records
only, none of the flow's inputs.

What 75db060 changes: an antenna round's repair opens every trunk that a
diode joined, and the trunk passes route it alone on Metal4 and Metal5
before the other nets are routed; after the last antenna round of every
detailed route the trunk check runs (router markers between trunks, and
trunk shapes off Metal4/Metal5 or below double spacing), and when it
routes anything the antenna rounds and the check run once more
(``doc/closure.rst`` section 2).

2 Route stage
=============

==============================================  ===========  =======
Step                                            Time         Minutes
==============================================  ===========  =======
Synthesis to global route (first start)         00:46-01:11  25
Trunks and trunk repair                         01:11-01:17  6
Route of the other nets (0 violations)          01:17-01:47  30
Antenna round 1: 210 violations, 8 trunks       01:47-02:07  20
Antenna round 2: 7 violations, 3 trunks         02:07-02:23  16
Antenna round 3: no violation                   02:23        0
Trunk check: 2 markers, 3 trunks routed again   02:23-02:36  13
Antenna check and trunk check, nothing found    02:36-02:37  1
Fill                                            02:37-02:38  1
==============================================  ===========  =======

Each antenna round that put a diode on trunks routed those trunks alone on
the trunk layers (FLW-0971, then FLW-0962 with 0 pins without a site). The
trunk passes of round 1 ended with 18 router markers and the trunk repair
with 6, which the route of the other nets then cleared to 0 in the
router's count. The trunk check after the antenna rounds found 2 markers
whose sources were trunks only (FLW-0970), routed the 3 trunks again
(15 markers after the trunk pass, 0 after its repair), and its second
check found no marker, no trunk shape off Metal4/Metal5 and none below
double spacing. The antenna check then found no violation and the trunk
check nothing, so the route stage ended after two passes.

``scripts/mfg_report.py`` on a copy of the route stage's result
(``5_3_fillcell.odb``) gives ``MFG PASS a=0 b=0 c=0``. R27's route stage,
whose antenna rounds routed joined trunks with the other nets, gave
a = 438 on the same database.

3 ECO stage
===========

Each round starts with sign-off's extraction of the database before it;
the slacks are the round's own reading of that extraction before its
repair and its estimate after it (setup under the round's constraints,
hold).

=====================  ===========  ===============  ===============  ======  ==============  ============
Round                  Time         Before (ns)      After (ns)       Nets    Antenna rounds  Trunk checks
=====================  ===========  ===============  ===============  ======  ==============  ============
1, flow constraints    02:38-03:42  -0.13 / -0.03    +0.02 / +0.03    696     20, 2, 0        clean, clean
2, flow constraints    03:42-03:59  +0.05 / 0.00     +0.05 / +0.03    68      0               clean, clean
3, shift, hold         03:59-04:17  +18.97 / +0.01   +18.97 / +0.03   3       0               clean, clean
4, flow constraints    04:17-04:34  +0.05 / +0.03    +0.05 / +0.03    0       0               clean, clean
5, electrical          04:34-04:36  +0.05 / +0.03    nothing to do    \-      \-              \-
Check                  04:36-04:38  +0.05 / +0.03    no pin over      \-      \-              \-
Fill, GDS, report      04:38-04:41  \-               \-               \-      \-              \-
=====================  ===========  ===============  ===============  ======  ==============  ============

"Nets" is the count of nets that the round routed again. Round 4 changed
no net's connections but wrote a global route, so its detailed route ran
with nothing to route. Each routing round ran the trunk check twice: after
its trunk repair, before the other nets, and after its last antenna round.
Every check found no router marker that only trunks can clear, and the
measure of ``flow/trunk_spacing.py`` found no trunk shape off Metal4 and
Metal5 and none below double spacing (ten such lines in the run's log,
all zero). In round 1 the antenna repair put diodes on two trunks in each
of its first two antenna rounds, and the trunk passes routed them again
on the trunk layers.

``scripts/mfg_report.py`` on a copy of the final database
(``6_final.odb``) gives ``MFG PASS a=0 b=0 c=0``. The layout picture is
``r29_routed.png``.

4 Sign-off, release run and own checks
======================================

The sign-off run (04:41 to 05:45, DRC with the kit's extra rules 3,803 s)
gave SIGNOFF PASS with 29 checks passed (``record`` not applicable in a
run that writes the record): setup +0.049 ns (slow, engine 0 state RAM
A_DIN from ``out_freq[16]``), hold +0.031 ns (fast), routing 6 of 6,
LVS 11 of 11, DRC 3 of 3, antenna, bench 16 of 16, gate simulation 24 of
24, crossings 9 of 9, coverage 99.4% lines and 99.2% branches, mutants 29
of 30 and 20 of 20 (survivor ``apb_bridge`` mutant 6), IR drop 0.21%,
power 50.84 mW. Its figures are in ``runs/signoff.csv`` and its excerpts in
``r29_excerpts.txt``. The release run (``signoff run --release``, 05:45 to
06:00, DRC 889 s without the extra rules) gave SIGNOFF PASS with 30
checks passed, ``lock`` and ``record`` among them. The views and the
hand-off LEF check with its negative cases passed, and every own check of
``make own-final`` passed: manufacturability ``MFG PASS a=0 b=0 c=0``,
grid, grid current (18% of the limit at worst, Metal1), skew from the
extraction (0.452 ns slow), reset timing from the extraction, scan chains
(8 of 813 or 814 flops), scan shift (8 of 8) and four-state. The run ended
with "signoff: every part ran clean".

5 Equivalence of the restart
============================

A fresh build of synthesis to global route at commit 6a0b17b, in a clone
and build folder of its own on 14 threads (niced beside R29's sign-off
run, 05:02 to 05:25), gives ``1_2_yosys.v``, ``1_synth.odb``,
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb``
equal to R29's byte for byte (``cmp``). So the stages that R29 kept over
its restart are those that an uninterrupted run of the final flow builds.
The same build then ran the route stage (``make route``, niced beside
R29's sign-off run and a CI run, 05:25 to 07:01): its ``5_2_route.odb``
and ``5_3_fillcell.odb`` also equal R29's byte for byte. The ECO stage
was not rebuilt there.
