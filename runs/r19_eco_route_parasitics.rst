.. ============================================================================
.. r19_eco_route_parasitics.rst
.. Run record: the release 1.1 ECO with a checked route and re-annotated repairs
.. ============================================================================

=======================================================================
R19 to R21 trials of the lock-loss ECO: checked routes, sound estimates
=======================================================================

1 Runs
======

The runs below follow R18 (``runs/r18_eco_capacity.rst``) on the same base,
the final database of run R15. None of them is a ``make signoff`` from a
clean checkout, so none of them signs release 1.1 off. R18d left three
misses: setup -0.423 ns on 10 endpoints, one Metal5 short that failed
routing and LVS, and a second repair round that stopped on a segmentation
fault of the resizer. The runs are listed in the order in which they ran.

======  ===========================================  =====================================================
Run     Change                                       Outcome
======  ===========================================  =====================================================
R19p    probes on R18d's databases: the second       section 2 and 3; minutes each, on 3 to 7 threads
        round's repair alone (e1 to e7), and one
        rip-up of the nets of R18d's two router
        violations
R19     ``make eco-layout`` at commit d595c5c with   the patch's route left the same two violations as
        the repair script of ba28739 (route check    R18c's (its global route equalled R18c's byte for
        and rip-ups, no resizer crash, a third       byte, at 8 threads against 7); stopped at 07:50 in
        timing round), 8 threads                     the first rip-up for R20
R20     commit 7bed9bd (the repair rounds' and       the rip-up's route took 18 minutes and left no
        rip-ups' routes without the trunks'          violation; stopped at 09:15 in its first round for
        sessions), from R19's rip-up global route    R21, since its rounds had the flaw of section 3
R19x    R18d's first-round layout with the rip-up    setup -0.423 ns on the extraction after each of its
        above, then rounds two and three of the      rounds (section 3); routes clean after one rip-up;
        scripts of R19 (full route sessions),        finished with GDS, frozen check passed
        7 threads
R19y    one timing round of commit 1336dba           section 4
        (re-annotated repair) on R19x's last
        round, then the check round, the finish
        and sign-off, 7 threads
R21     ``make eco-repair-run`` at commit 1336dba    its first round's route failed the route check:
        on R20's routed patch, 8 threads             one short on the reserved track stayed through two
                                                     rip-ups (section 5)
======  ===========================================  =====================================================

2 The short and the crash
=========================

Every router violation of R18 lay on Metal5 at the lower edge of the
engine 0 history SRAM, on or across the reserved Metal5 track 0.42 um above
that edge: R18c's patch route left ``engine[0].ref_clear[2]`` and
``engine[0].ref_clear[9]`` on the track's obstruction, and R18d's first
round left the repair net ``net20965`` on it and across ``ref_clear[9]``,
the short that failed routing and LVS. Metal4 is blocked over the macro, so
a net that climbs from Metal4 below the edge to a Metal5 track over the
macro crosses the reserved track in Metal5's wrong direction; the global
route gave those nets Metal5 in a cell that straddles the edge. The route
stage's passes end without failing when violations are left, so each
stage went on.

The ECO's route now reads the router's report (``scripts/route_violations.py``)
and, up to two times, routes the nets that a violation names again from a
new global route with every other wire in place
(``flow/eco_route_fix.tcl``); a violation left after that fails the stage.
On R18d's first-round layout, one rip-up of ``net20965`` and
``ref_clear[9]`` left no violation (R19p). In R20 the patch's two
violations went the same way in one rip-up, and in R19x one violation of
its second round. ``tests/route_violations_negative.sh`` sees the check
pass a clean report and fail R18d's report, a garbled and a missing one.

R18d's second round stopped at its first move in
``GlobalRouter::addDirtyNet`` (a size-up). With buffering only (e1) it
stopped in ``GlobalRouter::getPinGridPositions`` instead. On a routed
layout ``repair_timing`` switches the estimate of the nets that it changes
to the detailed route (``design_is_routed``), which this version serves
through the global router's route map, and after a ``read_spef`` there is
none. The rounds keep the placement estimate for those nets (e2: the round
ran through).

3 Why the rounds saw paths met that the extraction did not
==========================================================

R18d's first round ended with an estimate of 0.00 ns and an extraction of
-0.423 ns; R19x's second and third rounds each ended at -0.03 ns on their
estimate, and the next extraction again found -0.423 ns, first at
``lock_lost_status[4]``, then, with that path buffered, at
``lock_lost_status[1]`` on the same cone. The probes on R19x's second-round
layout (e3, e4) timed the path from ``engine[0].u_regs.ref_clear[6]`` after
each step of the round:

=================================  ==================  =====================  ==========
Point of the round                 ``ref_clear[6]/Q``  ``_59675_/Y``          Slack
=================================  ==================  =====================  ==========
extraction, before the repair      0.173 pF, 0.979 ns  0.095 pF, 1.344 ns     -0.419 ns
released sizes back (R19x's        0.016 pF, 0.386 ns  0.083 pF, 0.880 ns     +1.734 ns
round, e4)
every net estimated (e6)           0.191 pF, 1.047 ns  0.083 pF, 1.273 ns     +0.288 ns
merged SPEF (1336dba, e7)          0.173 pF, 0.979 ns  0.095 pF, 1.344 ns     +0.635 ns
=================================  ==================  =====================  ==========

The round puts a released cell that the repair resized back to its size
with a swap of the master in the database. That swap leaves the nets at
the cell with no wire: ``ref_clear[6]``'s 682 um of wire counted 0.016 pF,
its pins alone, once its load ``_59675_`` was back at ``nor2_1``. Estimating
every net from placement (e6) gave that net its wire back, but showed the
released paths that the extraction meets 1.49 ns short (TNS -269.6 ns), on
nets that no round may change. A ``read_spef`` of the extraction cannot
serve alone, since it drops the parasitics of every net that its file
lacks, the repair's new nets among them. Commit 1336dba writes one SPEF for
each corner (``scripts/spef_merge.py``): each net whose pins are those
that the extraction saw keeps its extracted wire, and every other net takes
its placement estimate. In e7 the round then saw the path at +0.635 ns with
the buffer that it had added on the flop's long input (``rebuffer21020``,
0.140 pF estimated), and the rest of the layout as extracted (-0.42 ns at
``lock_lost_status[1]`` before its second pass, -0.03 ns after).

4 R19y
======

One round of commit 1336dba on R19x's last routed round added 8 cells;
its route left no violation. On the check round's extraction (the flow
constraints, slow corner):

- setup -0.032 ns on one endpoint, TNS -0.03 ns: the clock-gating check of
  ``engine[2].u_engine.stage_gate[2].u_gate.u_cell`` from ``scan_en``,
  which the flow constraints time in the core period and which sign-off's
  functional mode holds at 0 (``constraints/func.sdc``); every lock-loss
  endpoint met its check;
- hold +0.022 ns;
- no pin over its slew or capacitance limit.

``signoff run signoff/dpll_array_eco.toml`` on R19y's final database (in
its work tree, 10:03 to 11:24) gave SIGNOFF FAIL with 26 checks passed.
Slack, routing and LVS failed only on their rows of ``signoff/pending``,
under which nothing failed any more (the rows are removed), and record on
the missing row of ``runs/signoff.csv`` that only a ``make signoff RECORD=1``
writes. Setup +0.030 ns at the slow corner (``engine[1]``'s state RAM
``A_DIN[45]`` from ``out_freq[35]``), hold +0.0215 ns at the fast corner;
routing, LVS and DRC (with the kit's extra rules) clean; electrical limits
met and clock-pin slew 80.9 ps; frozen passed with 601 cells added, 167
removed, none moved or resized, and 2,140 nets rerouted; equivalence, gate
simulation 24 of 24, coverage 99.7% and 99.2%, mutants 28 of 30 and 20 of
20; power 48.9 mW, IR drop 0.26%; 60,172 cells placed at 59.3%. ``make
own-eco`` on it passed: manufacturability a = b = c = 0, skew 0.498 ns at
the slow corner, SRAM skew 0.077 ns at worst, grid and grid current, scan
chains of 813 to 832 flops (2.34%) with shift 8 of 8, and four-state.
Excerpts are in ``r19y_excerpts.txt`` and the layout in
``r19y_eco_routed.png``. R19y's layout is not what ``make eco-layout``
builds (R18c's patch route, R18d's first round and R19x's rounds lie
under it), so it shows the scripts' rounds at work, and signs nothing off.

5 R21
=====

R21 ran the repair rounds of commit 1336dba on R20's routed patch, which
is what ``make eco-layout`` at that commit builds. Its first round (65
cells added; estimate 0.00 ns once the second pass had run) was routed
with three violations on two of its nets, ``net20965`` and ``net21006``,
all on Metal5 at the lower edge of the engine 0 history SRAM. The first
rip-up left one of them, ``net20965`` on the reserved track at (1221.16,
257.36) um; the second rip-up left the same one, and the stage failed on
the route check at 10:39, as it must.

``net20965`` joins two long-wire buffers of the round, ``wire20966`` at
(1492.8, 338.2) um and ``wire20965`` at (1290.8, 221.3) um. Its global
route after the second rip-up runs on Metal3 along y = 230 to 238 um and
on Metal4 up at x = 1462 to 1469 um, and never comes near the violation;
the detailed router left those guides and took Metal5 on the track at
y = 258.30 um, over the macro, from x = 1221.26 to 1477.44 um, climbing to
it from Metal4 at x = 1291.2 um through a Metal5 jog at y = 256.62 um that
runs 70 um to the left and crosses the reserved track in Metal5's wrong
direction. A probe of a rule that gave the ECO's global routes no Metal5
in the global-route cells that hold the SRAMs' lower and upper edges (a
rip-up of the net on R21's layout with that rule) left the same violation
after the router's last pass, so the rule was not kept: the global route
was not where the short came from.

6 Run times
===========

From the logs of R19, R20 and R21 (8 threads, with other runs beside):
the patch's placement and global route 4 minutes; its route 72 minutes
(trunks 5, their repair 5, other nets 41, antenna rounds 21); a rip-up
route without the trunks' sessions 18 minutes (R20), against 38 with them
on R18d's layout (R19p, 7 threads); R21's first round 5 minutes of repair
and 42 of route and antenna rounds, with one violation left for a rip-up.

7 Open
======

- The route of R21's first round: a short on the reserved Metal5 track at
  the engine 0 history SRAM's lower edge stays through two rip-ups, where
  the detailed router leaves the net's guides for a Metal5 track over the
  macro. Still to try: a rule for the ECO's detailed routes at the SRAMs'
  lower edges, where a net on Metal4 below the edge reaches a Metal5 track
  over the macro only across the reserved track (for instance blockages on
  the free part of those Metal5 tracks for the ECO's sessions).
- The closing ``make signoff`` of release 1.0 and the ECO at one commit.
