.. ============================================================================
.. r18_eco_capacity.rst
.. Run record: the release 1.1 ECO routed on the free tracks as they are
.. ============================================================================

=====================================================================
R18 trials of the lock-loss ECO: free tracks, optimal regions, gaps
=====================================================================

1 Runs
======

The R18 runs follow R17 (``runs/r17_eco_repair.rst``) on the same base,
the final database of run R15. None of them is a ``make signoff`` from a
clean checkout, so none of them signs release 1.1 off. R17 left setup at
-2.691 ns on 44 endpoints, 7 pins over a slew or capacitance limit and 3
clock pins at 173.75 ps. The trials below are listed in the order in which
they ran.

======  ===========================================  =====================================================
Run     Change                                       Outcome
======  ===========================================  =====================================================
R18p    placement and incremental global route       section 3; under a minute each, on 3 to 6 threads
        probes of the patch (``flow/eco_apply.py``
        and ``flow/eco_place.tcl`` variants), each
        with an estimate of setup on the global
        route
R18     commit f44a264 (free tracks, optimal         router at 37 violations in the first antenna round
        regions, flops in bins up to 85%), 8         when stopped for R18c: R18b had the better placement
        threads                                      in every R18p figure
R18b    commit ca39519 (R18 and flops in exact       see section 4
        gaps, weighed with their leaves), 7
        threads, in a work tree of its own
R18c    commit 60059d2 (R18b and a buffer for a      its route equalled R18b's byte for byte; its first
        pin that breaks a limit once a released      round buffered the two released ``nor4_1`` cells
        cell is back at its size), 7 threads         whose slew R18b left over; stopped in that round
                                                     for R18d
R18d    commit b2623be (R18c and a second setup      see section 4
        pass of buffers and split loads only),
        ``make eco-repair-run`` on R18c's routed
        patch, 7 threads
======  ===========================================  =====================================================

2 Cause
=======

R17's worst path, ``engine[0].band_address[4]`` to ``bus_read_data[2]``
(-2.691 ns; +2.137 ns in release 1.0), ran through a chain of 20 buffers
that the repair rounds had added in a box of 60 by 50 um. The wires that
joined them were not short: the net between ``rebuffer21078`` and
``rebuffer21077``, 63 um apart, had 1,201 um of wire, and its guides ran
in steps of one global-route cell through Metal2 and Metal3 down to the
die's bottom edge and back.

The released database keeps the route stage's layer adjustments (Metal2
0.65, Metal3 0.40, Metal4 and Metal5 0.15, as read back from its
``6_final.odb``). The incremental global router of the ECO took them off
the tracks that the released wires leave free, so those wires counted
twice, and round the engine registers it found no room. The ECO's own
scripts had never set the adjustments, and had been taken to run on the
router's own capacities (R16, R17). ``eco_set_capacities``
(``flow/eco_nets.tcl``) now sets them to zero for the ECO's routes and
puts the database's values back after, so that the route stage's sessions
run as released.

Two placement faults came to light on the way:

- A new gate stood at the mean of its connections. The read-data gates of
  R17 gathered round the address decode that they all read:
  ``eco_cell_0222``, between ``bus_read_data[2]`` and the gate that feeds
  it 30 um away, stood 450 um from both. A gate now moves into the optimal
  region of its nets (on each axis the median of the edges of each net's
  box without it), once from the mean and again with the flops placed.
- A new flop went into a bin under a density target, and the detailed
  placer then found no gap for it there: in engine 0 it moved the flops
  166 to 414 um, and the leaves chosen for the bins spanned up to 759 um.
  A flop now takes an exact free gap in the rows (a site clear on each
  side, off the macros' halo and the blockages), weighing the 12 gaps
  nearest its logic with each leaf of its kind with room, for least
  distance plus growth of the leaf's pins' box, within 400 um.

3 Placement probes (R18p)
=========================

Each probe applied the patch to R15's database with one variant of
``flow/eco_apply.py``, legalized it and ran the incremental global route
(``flow/eco_place.tcl``), then timed the result at the slow corner on the
global route's parasitics, before any repair. That estimate leaves long
nets unbuffered, so it ranks placements and does not predict sign-off.
Detoured nets are those whose guides reach more than 100 um beyond their
pins' box; the leaf box is the largest pins' box of a leaf that clocks a
new flop, after legalization.

========  =================================  ==========  ========  ========  ========  ========
Probe     Placement                          Capacities  Global    Detoured  Setup     TNS
                                                         route mm  nets      ns        ns
========  =================================  ==========  ========  ========  ========  ========
r17       R17's rule (mean, bins at 55%)     released    475.4     148       -8.33     -123.6
med       optimal regions, before flops      released    464.6     143       -18.86    -163.8
med2      optimal regions, again after       released    472.6     144       -6.35     -85.0
r17a0     R17's rule                         free        369.3     53        -3.14     -36.9
med2a3    as med2                            half        389.8     97        -4.33     -32.3
med2a0    as med2                            free        353.3     55        -3.88     -21.2
f70a0     med2, flops in bins to 70%         free        338.2     47        -2.40     -32.9
f85a0     med2, flops in bins to 85% (R18)   free        342.2     69        -2.01     -6.9
gapa0     f85a0, flops in exact gaps (R18b)  free        323.4     42        -1.51     -5.2
pulla0    gapa0, gates pulled to released    free        335.3     46        -2.99     -15.9
          drivers within their region
========  =================================  ==========  ========  ========  ========  ========

"Half" is 0.3 on Metal2, 0.2 on Metal3 and 0.1 above. The leaf boxes were
759 um (med2a0), 819 (f70a0), 607 (f85a0) and 239 (gapa0). The pull of
pulla0 was dropped: it is worse in every figure.

4 R18b and R18d
===============

R18b ran ``make eco-layout`` with the scripts of commit ca39519 in a work
tree of its own, on 7 threads. Its check round stopped the stage on 4 pins
over their slew limit, as the stage must; the finish, GDS and frozen-list
check were then run with the stage's own commands, and a partial sign-off
(``--only parasitics,slack,electrical,clocks,frozen``) judged the result.
R18d ran ``make eco-repair-run`` (commit b2623be) on R18c's routed patch,
which equals R18b's byte for byte. Each round's own timing of sign-off's
extraction of its input is given below.

==========================  =============  =============  =====================================
Step                        R18b setup     R18d setup     Changes
                            (ns)           (ns)
==========================  =============  =============  =====================================
Patch, placement, route     \-             (R18b's)       457 gates, 39 flops, 35 fanout
                                                          buffers, 167 cells removed; global
                                                          route 323 mm; router 10,334
                                                          violations to 0; 42 pins over a
                                                          limit on the extraction (R17: 145)
Timing round 1              -4.176         -4.176         R18b: 43 cells added, 19 released
                                                          cells put back, estimate -0.81 ns;
                                                          R18d: 56 cells added, estimate 0.00
Timing round 2              -0.935         -0.423         R18b: 11 cells added, 18 put back,
                                                          estimate -0.48 ns; R18d: stopped by a
                                                          segmentation fault of the resizer
Shift hold round            (shift mode)   (shift mode)   nothing to repair
Check                       -0.964         -0.423         R18b: 4 pins over, stops the stage;
                                                          R18d: no pin over a limit
==========================  =============  =============  =====================================

The rounds' estimates now follow the extraction (round 1 of R18b: -0.81
ns estimated, -0.935 ns extracted; R17: -0.95 and -14.368 ns), since the
new nets are no longer sent round the released wiring.

R18b's round 2 reached -0.041 ns inside its setup repair, and -0.48 ns
once the 18 released cells that it had sized up were back at their
released size. Its worst path at sign-off, ``engine[0].band_address[4]``
to ``bus_read_data[5]`` (-0.964 ns), runs through released gates that
drive new loads at their released size (a ``nor2_1`` at 154 fF, 1.66 ns).
Its 4 pins over the slew limit are two released ``nor4_1`` cells that
drive a new gate 370 um away; the repair had sized them up, and they went
back. Both faults are what R18c and R18d change: a buffer for what breaks
a limit once the sizes are back, and a second setup pass that may only
buffer and split loads on the ECO's nets.

R18b's partial sign-off, output ``build/signoff/eco-r18b-partial`` of its
work tree::

    PASS  frozen       7 of 7 items passed, 89 s
    OPEN  electrical   17 of 19 items passed, 149 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst eco_cell_0406/B 3.3 ns (at most 2.507), _73805_/Y 3.299 ns (at most 2.507)
    PASS  parasitics   3 of 3 items passed, 150 s
    OPEN  slack        35 of 36 items passed, 150 s
            fail setup/func/slow_1p08V_125C: -0.96405 ns (at least 0), engine[0].band_address[4]$_DFF_P_/Q to bus_read_data[5]$_DFF_P_/D; 24 of 13549 endpoints miss, by 7.006 ns in all
    FAIL  clocks       16 of 17 items passed, 336 s
            fail pending/slew/*: nothing fails under the pending row dpll_array_eco:clocks:slew/*: remove the row
    figures: period_ns=8.695 setup_slack_ns=-0.96405 hold_slack_ns=0.021675

Clock-pin slew passes: with the flops in exact gaps no leaf of a new flop
spans more than 239 um, and the pending row of R17's clock-pin miss has
nothing under it. The frozen figures: 585 cells added, 167 removed, none
moved or resized, 2,112 nets rerouted.

R18d's first round buffered the two released ``nor4_1`` cells once they
were back at their size, and its second setup pass, of buffers and split
loads only, took the round's estimate from -0.81 ns to 0.00 ns with 56
cells added. Sign-off's extraction of the rerouted result read -0.423 ns
on 14 endpoints and no pin over a limit. The second round then stopped in
its first size-up move, on a segmentation fault inside the resizer::

    [DEBUG RSZ-repair_setup] Path slack: -0.423, repairs: 1, load_delays: 16
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
     6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

On a routed database ``repair_timing`` times the nets that it changes
through the incremental global router, whatever parasitics were read, and
the router's callback on the resized cell failed. The fault repeated in a
second session with the same input, at the same first move, on the path to
``engine[0].u_regs.lock_lost_status[4]``, whose largest load delay is at
``eco_cell_0041`` (an ``o21ai_1`` of the lock-loss set logic, 1.18 ns). Round 1's
result was then taken through the shift round, the check, the finish and
the GDS with the stage's own commands (the recipe lines of
``eco-repair-run`` after round 2, with round 1's database in the place of
round 2's), and sign-off judged that final database.

Sign-off of R18d's final database (``signoff run
signoff/dpll_array_eco.toml`` in R18d's work tree, output
``build/signoff/dpll_array_eco`` there), main lines (notes and the open
rows' text left out; the pending list of that commit still held R17's
rows)::

    PASS  design, size, structure, placement, bench, crossings, equiv, antenna, parasitics,
          corners, grid, macros, rtl, coverage, mutants, frozen, exceptions, constrained, sdc,
          gatesim, power, ir, goals
    FAIL  electrical   19 of 20 items passed, 174 s
            fail pending/*: nothing fails under the pending row dpll_array_eco:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 178 s
            fail setup/func/slow_1p08V_125C: -0.42288 ns (at least 0), engine[0].u_regs.ref_clear[6]$_DFF_PN0_/Q to engine[0].u_regs.lock_lost_status[4]$_DFF_PN0_/D; 10 of 13549 endpoints miss, by 1.981 ns in all
    FAIL  clocks       16 of 17 items passed, 308 s
            fail pending/slew/*: nothing fails under the pending row dpll_array_eco:clocks:slew/*: remove the row
    FAIL  routing      4 of 6 items passed, 514 s
            fail rules/Short/Metal5: 2 in .../routing/violations.txt: engine[0].ref_clear[9] and net20965 at 1287.380 258.300 um, net20965 and obstruction: at 1287.380 257.460 um
            fail shorts: 1 shorts: engine[0].ref_clear[9] to net20965 on Metal5 at 1287.380 258.300 um
    FAIL  lvs          10 of 11 items passed, 757 s
            fail shorts: 1 shorts: engine[0].ref_clear[9] [_59637_/A (1401.12, 194.67)] with net20965 [wire20966/X (1492.08, 338.31)]
    PASS  drc          3 of 3 items passed, 3799 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dpll_array_eco (not signed off): 24 passed; failed: routing, lvs, clocks, electrical, record; open: slack; not applicable: lock, rebuilt, levels, faults

The lock check, which reads the locked folder beside the checkout, ran in
the main checkout at the same commit and passed (``--only lock``). The
run took 64 minutes, DRC 3,799 s of them. Hold is +0.022 ns at the fast
corner, power 48.9 mW (typical corner, workload test) and IR drop 0.26%.
Electrical limits and clock-pin slew now pass, so their pending rows go;
the short and the setup miss take their place. The frozen figures against
the goals set before the run:

==================  ======  ======  ======  ==============================
Figure              R17     R18b    R18d    Goal
==================  ======  ======  ======  ==============================
cells_added         747     585     587     820
cells_removed       167     167     167     \-
cells_resized       0       0       0       0
cells_moved         0       0       0       0
nets_rerouted       2,379   2,112   2,103   2,620
==================  ======  ======  ======  ==============================

The project's own checks on R18d's final database (``make own-eco`` in its
work tree, on that sign-off's extraction): grid and grid current, clock
skew 0.497 ns at the slow corner (limit 0.600) and SRAM skew 0.075 ns at
most, scan chains of 813 to 832 flops (2.34% apart) with one lockup latch
and their shift through all 8 chains, and the four-state check passed.
Manufacturability failed with a = b = 0 and c = 1: the short's wire of
``net20965`` runs on a reserved Metal5 track, from 256.52 to 258.82 um,
across the lower edge of the engine 0 history SRAM (at 257.04 um). The
router had left 3 violations there through its last 15 passes, and the
route stage goes on past router violations, so nothing stopped the stage.
The likely cause: with the ECO's global routes at zero adjustment, Metal5,
the only layer that crosses the SRAMs, is planned to its full capacity
over and beside them, where the released 0.15 had left the router room.
R18b's first round rerouted the two shorts of the same kind that its route
had left (at 1164 and 1221 um), and R18d's round made this one.

5 Open
======

- Setup -0.423 ns on 10 endpoints of the lock-loss set logic. The second
  repair round, which would have repaired sign-off's extraction of round
  1, stopped on the resizer's crash. Next: a second round that does not
  size up on the routed database (a buffer-only round, as the second pass
  already is), or one that times the changed nets from their placement.
- One Metal5 short at the engine 0 history SRAM's edge (routing, LVS and
  manufacturability c). Next: the released adjustments on Metal4 and
  Metal5 with Metal2 and Metal3 at zero, to be judged at the global route
  against R18p's figures, and an ECO route stage that fails on router
  violations.
- Three attempts at the ECO's targets are now complete (R16, R17, and R18
  with its trials R18b and R18d). The misses stay in ``signoff/pending``
  with these figures, and release 1.1 is not signed off.
- No ``make signoff`` of release 1.0 and the ECO together has run; it now
  starts the ECO's layout beside release 1.0's sign-off.
