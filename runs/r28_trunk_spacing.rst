.. ============================================================================
.. r28_trunk_spacing.rst
.. Run R28: release 1.0.1 with the trunk spacing reopen
.. ============================================================================

=====================================================
R28: release 1.0.1 with the trunk spacing reopen
=====================================================

1 Run
=====

R28 is ``make signoff NUM_CORES=14 RECORD=1 RELEASE=1`` in a fresh clone at
commit aa9a318, on the build folder of R27. The stages up to the route kept
their keys, and the ECO key had changed with ``flow/trunk_spacing.py``, so
the make began at the first ECO round (03:57). Nothing else ran on the
machine beyond single-thread tests.

During the first round's trunk pass a planted test of the spacing check
(``tests/trunk_spacing_negative.sh``) showed that the check stops on any
trunk without a wire, through the report's trunk section, and the router's
check just before it removes the wires of the trunks that it reopens. The
first round would have failed at its first check, which found ten markers.
Commit 938b8f4 runs the spacing check only when the router's check has
reopened nothing, and the clone was brought to it at 04:12, before the
trunk-reopen target started. That target is a make of its own, so it read
the new rule. ``flow/flow.mk`` is not part of the ECO key.

2 ECO round 1
=============

The repair read setup -0.14 ns and hold -0.03 ns on the extraction of the
route stage's result, estimated +0.01 and +0.03 ns after it, and rerouted
688 nets, as in R27. The checks after the trunk repair went as below. The
first three equal R27's, and the fourth check is the first that R27 did not
have.

=====  ====================================  ===================================
Check  Router's check                        Spacing check
=====  ====================================  ===================================
1      10 markers, 12 trunks reopened        not run
2      1 marker (a trunk against a VSS via   not run
       pad on Metal5), 1 trunk reopened
3      none                                  25 trunk shapes below double
                                             spacing, 5 that only trunks can
                                             clear, 3 trunks reopened
4      1 marker between two trunks of        not run
       engine 1 on Metal4, 2 reopened
5      none                                  13 shapes below double spacing,
                                             all beside signal nets; none
                                             reopened
=====  ====================================  ===================================

The three trunks of check 3 are the engine-1 trunks that R27's layout kept
below double spacing (``r27_trunk_reopen.rst`` section 4). Their reroute
left a new marker between ``clknet_3_1_0_engine[1].u_engine.stage_clk[7]``
and ``clknet_2_3_0_engine[1].u_engine.stage_clk[3]``, the same pair as one
of check 1's markers. With three reopen rounds allowed the fourth check was
the last, and the round failed at 05:53.

Commit a139d65 allows six reopen rounds. The round was not run again from
its start: the commands that the committed flow runs from the fourth reopen
round on (the trunk passes on the two listed trunks, the trunk-reopen
target for the remaining rounds, and the rest of the round's route) were
run by a script on the failed round's database from 05:55, and the round's
record was then written from the same fields as the flow writes it. The
first three checks of the failed round equal R27's, so the router repeats
at 14 threads, and a make with six rounds would have run the same commands.
That is not shown by a second run.

The continued round ran from 05:55 to 07:42. Its fourth reopen round
routed the two trunks again (05:55 to 06:18), and the fifth check found no
marker that only trunks can clear and no trunk below double spacing to
another trunk, a supply net, an obstruction or a reserved track; 13 trunk
shapes stood below double spacing to signal nets, which the route of the
other nets (06:22 to 06:42, 0 violations) moves with the trunk guards. The
antenna rounds found 20, 4 and 0 violations (06:42 to 07:41). The first
antenna round put diodes on a trunk, so its ladders were missing and the
router routed that trunk again with the other nets, and it took all 64
router iterations, ending with one violation that the second antenna
round cleared. ``make signoff`` then took up the stage again at 07:42, kept
round 1 by its record and began round 2.

3 Trunks after the first round
==============================

``scripts/mfg_report.py`` on round 1's result (``5_4_eco_func.odb``, 55 s
on one thread) gives::

    MFG FAIL a=68 b=0 c=0
      off Metal4/Metal5               68
      below double spacing            0

No trunk shape is below double spacing, so the spacing reopen cleared
R27's three pairs, and no new pair came. The 68 shapes are Metal2 and
Metal3 segments of ``clknet_2_3_0_engine[1].u_engine.stage_clk[3]``, which
the first antenna round routed again with the other nets on the full layer
range after its ladders went missing. The trunk passes route on Metal4
and Metal5 only, but the antenna rounds do not run them, and no trunk
check follows the antenna rounds. The trunk pass of round 2 routed one
trunk anew on Metal4 and Metal5, and the same report on a copy of round 2's
database after its route of the other nets, before its antenna rounds,
gives ``MFG PASS a=0 b=0 c=0``. An off-layer trunk can therefore be left
only by the antenna rounds of the last round that routes, and then only
``make own-final`` sees it.

4 Later rounds
==============

Round 2 (07:42 to 08:44) read setup -0.19 ns and hold -0.05 ns on the
extraction of round 1's result, as R27's round 2 did, estimated +0.04 and
+0.03 ns after its repair, and rerouted 683 nets. Its trunk pass routed one
trunk anew, and its trunk check found no marker and no trunk shape below
double spacing of any kind. Its antenna rounds found 9, 1 and 0 violations
and routed no trunk again. ``scripts/mfg_report.py`` on its result gives
``MFG PASS a=0 b=0 c=0``.

The hold round began at 08:44 under the shift constraints. It read hold
0.00 ns and found 7 endpoints below the margin, estimated +0.03 ns after
its repair, and rerouted 48 nets.
R28 ended when its session ended, in the hold round's route; its build
folder was not kept, so none of its databases remains and no later round,
sign-off run or own check of it exists. Its round 1 was continued by hand
(section 3), so R28 could not have stood as the run of a release.
