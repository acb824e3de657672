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

R16 ran ``make eco-layout`` at the commit that first carries the leaf
placement, on R15's final database.
