.. ============================================================================
.. r16_eco_trials.rst
.. Run record: trials of the release 1.1 ECO on release 1.0's layout
.. ============================================================================

=====================================================
R16 trials of the lock-loss ECO (release 1.1)
=====================================================

1 Runs
======

The R16 runs are trials of the functional ECO of release 1.1
(``doc/closure.rst`` section 5) on the final database of run R15, the
released layout of 1.0, with 8 threads. None of them is a ``make signoff``
from a clean checkout, so none of them signs release 1.1 off. The trials
are listed below in the order in which they ran.

=====  =====================================  ==========================================================
Run    Change                                 Outcome
=====  =====================================  ==========================================================
R16a   three test flops, no logic             placed, scan and clock hookup, routed to GDS in 17 min;
                                              frozen check: 3 cells added, 23 nets rerouted
R16b   first patch, gates at their            738 gates added, 487 removed; bins filled to 94%;
       connections' mean                      incremental global route stopped after 20 min, not converged
R16c   cells spread to 20 um bins under 70%   1,610 overflows after ten congestion rounds; the detailed
                                              route fell from 16,773 violations in its first iteration to
                                              90 about 30 minutes later, and was stopped
R16d   read term outside the 1.0              457 gates added, 167 removed; no overflow; the trunks that
       multiplexers, bins under 55%           gained 8 leaf buffers kept 19 router violations, one a short
                                              to VSS, and the run was stopped
R16    new flops beside leaves with room      see section 3
=====  =====================================  ==========================================================

2 Causes and fixes
==================

R16b placed each new gate at the mean of its connections. The read-data
gates of each engine all took the same few anchors, so the legalizer packed
them around the engine registers: 40 um bins that held 32% to 69% of cell
area before the ECO held 64% to 94% after it. The incremental global route
of 1,754 nets then ran for 20 minutes in its maze stage, turning the
non-default rule off on 23 clock trunks to make room, and was stopped. The
fix spreads the new cells: each goes to the nearest 20 um bin whose cell
area stays under a target with it. At 70% the route left 1,610 overflows
after ten congestion rounds (R16c), at 55% it left 353, and at 45% it left
223, with demand rising from 80,491 to 122,593 as the wires grew. The flow
takes 55% and caps the incremental route at ten congestion rounds, with any
overflow left to the detailed router.

The first RTL patch put LOCK_LOST into the engine's read multiplexer and
widened the register decode that selects the read data. The resynthesized
read trees then shared no net with the released ones below their leaves,
and the patch rebuilt them: 738 gates, 600 of them in the read trees. The
patch that the release takes ORs the release 1.1 fields onto the read data
after the release 1.0 multiplexers, and decodes offset 0x034 apart from
the 1.0 decode. The function is the same (the patched bench passes
unchanged), and the patch shrank to 457 gates and 167 removed cells, most
of it the lock-loss flops' own logic.

R16d gave eight flops a new leaf buffer, each a copy of a leaf buffer on a
branch net with room. The route stage's trunk passes rerouted those eight
branches beside the released wiring and left 19 violations on two of them,
one a short to a VSS strap, which the pass for the other nets cannot clear
because it holds the trunks fixed. The fix places each new flop beside the
sinks of the nearest leaf of its kind with room within 400 um of its
connections. No trunk then changes, and the trunk passes of R16 ended with
no violation.

3 R16
=====

R16 ran ``make eco-layout`` at commit fff5d10 on R15's final database, in
61 minutes on 8 threads (part of it beside a CI run), and then
``signoff run signoff/dpll_array_eco.toml`` on its final database. The
patch and its placement are listed below.

==============================  ==========================================
Figure                          R16
==============================  ==========================================
Released registers changed      44 (band and bus read data, errors, irq)
New registers                   39, every one a scan flop on an ungated
                                ``clk`` leaf
Gates added, cells removed      457, 167
Fanout buffers                  35
Leaf buffers                    0
Nets changed                    1,141
Incremental global route        no overflow, under 2 minutes
Router violations               12,740 in the first pass, 0 after it;
                                33 antennas in the first round, 0 after it
==============================  ==========================================

The sign-off run failed. Its main lines are below (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 89 s
    FAIL  parasitics   0 of 3 items passed, 137 s
            fail slow_1p08V_125C: 35 of 59868 loaded nets have no or partial parasitics (unrouted or open?): eco_fanout_34, ...
    FAIL  electrical   7 of 19 items passed, 137 s
            fail slew/func/slow_1p08V_125C: 175 pins over; worst eco_cell_0247/B_N 8.527 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 30 pins over; worst engine[0].u_engine.state_read[61]$_DFF_P_/Q 657.3 fF (at most 300)
    FAIL  slack        30 of 36 items passed, 141 s
            fail setup/func/slow_1p08V_125C: -12.457 ns (at least 0), engine[0].band_address[8]$_DFF_P_/Q to engine[0].u_regs.lock_lost_status[7]$_DFF_PN0_/D; 223 of 13549 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.10865 ns (at least 0), engine[0].u_store.ahead[11]$_DFFE_PN1P_/Q to engine[0].u_regs.lock_lost_status[7]$_DFF_PN0_/SCD; 3 of 13496 endpoints miss
    FAIL  clocks       14 of 16 items passed, 233 s
            fail slew/func/typ_1p20V_25C: 175.41 ps (at most 150), engine[0].u_regs.lock_lost_status[1]$_DFF_PN0_/CLK; 1 of 6547 pins over
    ERROR equiv        0 of 1 items passed, 12 s
            error run: yosys exited with 1: .../final.v:186644: ERROR: Cannot add cell `\eco_fanout_0' because a signal with the same name was already created
    PASS  routing      6 of 6 items passed, 291 s
    PASS  lvs          11 of 11 items passed, 544 s
    PASS  drc          3 of 3 items passed, 3148 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpll_array_eco: run once with --record, and commit it
    SIGNOFF FAIL dpll_array_eco (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, power, ir, parasitics, slack, clocks, electrical, goals, record; not applicable: rebuilt, levels, faults

The DRC ran the kit's deck with its extra rules (862 KLayout rules).
``record`` fails because no run has recorded the ECO configuration's
figures yet; the closing ``make signoff RECORD=1`` writes them. ``goals``
failed on the frozen figures that the names stopped.

Three causes stand behind these lines.

- The 35 fanout buffers and their output nets shared their names
  (``eco_fanout_N``). Yosys and Verilator refuse such a netlist, so equiv,
  rtl, frozen and gatesim could not run, and the extraction lost those
  nets. ``flow/eco_apply.py`` now names the nets ``eco_fanout_net_N`` and
  fails on any new cell that shares a name with a net.
- The patch's gates drive long wires from 1x cells. The worst path runs
  from ``band_address[8]`` through a released ``nor4_1`` that now drives
  133 fF and four patch gates (``and3_2``, ``nand2_1`` and two
  ``o21ai_1``) that drive 254 to 426 fF each, with slews of 3 to 5 ns, into
  ``lock_lost_status[7]``. The spreading to bins under 55% scatters the
  cone, and the flops that went to leaves up to 400 um away pull it
  further. No repair round of the ECO's own exists yet.
- One new flop was spread away from the leaf that it joins, and its clock
  pin sees 175 ps at the typical corner.

To judge the rest, the 35 nets were renamed in a copy of the final database
(``6_final_named.odb``, a scripted rename of the nets only) and the checks
that the names had stopped were run on it with ``-D stage=6_final_named``::

    PASS  equiv        6 of 6 items passed, 21 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  crossings    9 of 9 items passed, 48 s
    PASS  rtl          6 of 6 items passed, 78 s
    PASS  gatesim      24 of 24 items passed, 238 s
    PASS  power        4 of 4 items passed, 174 s
    PASS  ir           2 of 2 items passed, 406 s
    FAIL  frozen       6 of 7 items passed, 95 s
            pass placement: 0 changes
            pass clock_tree: 0 changes
            fail listed: 1 frozen.except names that match no change: eco_*
    figures: cells_added=531 cells_removed=167 cells_resized=0 cells_moved=0 nets_rerouted=1904
    figures: power_mw=49.071 clock_power_mw=19.176 ir_drop_pct=0.26542

The frozen layout of 1.0 holds: no released cell moved, every removed cell
and every new register is listed, and the only miss is the exception
``eco_*``, which matched no change because the patch's own gates change no
frozen item. ``scripts/eco_frozen.py`` no longer writes it. The goals of
the ECO configuration were set from these figures: cells_added at most 560
(531 in R16), cells_moved and cells_resized 0, and nets_rerouted at most
2,100 (1,904 in R16, from 1,141 changed nets, since the router also moves
neighbours).

The project's own checks on R16's final database gave the figures below;
the skew ran on the renamed copy with its extraction.

=========================  ==================================================
Check                      R16
=========================  ==================================================
Manufacturability          a = b = c = 0
Grid                       passes
Scan chains                8 chains of 813 to 836 flops, 2.83% apart
Scan shift                 8 of 8 chains on the renamed copy; on the final
                           database the Verilator build stopped on the names
Four-state                 passes on the patched RTL
Clock skew                 clk 0.533, 0.381 and 0.312 ns at the slow, typical
                           and fast corners (R15: 0.487, 0.316, 0.252); SRAM
                           skew 0.074 ns at worst, as in R15
Grid current               0 segments over the limit, on the renamed copy's
                           IR run
=========================  ==================================================

4 Open
======

Release 1.1 is not signed off. Before the next complete run, the ECO needs
a repair round of its own on sign-off's extraction that buffers and sizes
only the patch's cells and nets, with every released cell locked and held,
and new flops kept beside their logic and their leaf.

A probe of such a round ran outside the flow on the renamed copy, timed on
its sign-off extraction (the same -12.46 ns as sign-off at the start). With
every released cell that has no pin on a changed net held dont_touch, and
every unchanged net too, ``repair_design`` buffered 32 nets and resized 33
cells, and the estimate rose to -4.52 ns (TNS -58.2 ns from -283.9 ns).
``repair_timing`` then stopped on a held net (ODB-0372, a pin of a changed
cell on an unchanged net). The probe did not count how many of the resized
cells are released ones, which the cells_resized goal of 0 forbids. It is
not part of the flow and has no database of its own. The pending rows of
``signoff/pending`` carry R16's figures. No ``make signoff`` of 1.0 and the
ECO together has run, and neither ``--release`` nor ``make views-eco`` has
run on an ECO database.
