.. ============================================================================
.. r11_trial.rst
.. Run record: trial make signoff with ladders, delay-cell balance and fitted RC
.. ============================================================================

=====================================================================
R11 trial of the flow with ladders, delay-cell balance and fitted RC
=====================================================================

1 Run
=====

R11 is ``make signoff RECORD=1`` in a fresh clone with an empty build
folder, 8 threads, at commit 17f2e9d. It was a trial of the flow changes of
this round: layer RC fitted to sign-off's extraction (run R09), the clock
balance by delay cells (``clock_tree.rst`` section 3), the via ladders on
trunk pins and the flow's own detailed route (``manufacturability.rst``
section 3, ``runs/r10_trunk_ladders.rst``), and the ECO stage's electrical
round and final check. Two earlier starts at 6d8f576 and 98322c4 were
stopped by hand in the clock-tree stage: the first balance pass chose its
cells by their own delays and raised the latest sink by 0.2 ns a round
(2.993, 3.188, 3.450, 3.650, 3.851 ns), and the fix followed in 98322c4.

R11 stopped in the first antenna round of the route stage, at 11:07, with
the router's connectivity check failing on 39 trunks (DRT-0206, "pin not
visited"). The ladders were joined to the router's Metal4 wire only through
patch rectangles, which that check does not read. The fix (117f03f) draws
the join as wire from the Via3 to each end point of the router's wire on
the lifted pin.

2 Results up to the stop
========================

The figures below are the flow's own, with the fitted RC, at the slow
corner, beside R08's at the same stages (platform RC).

=================================  ==================  ==================
Figure                             R11                 R08
=================================  ==================  ==================
Clock balance                      433 delay cells     1,635 buffers
``clk`` sinks after the balance    2.644 to 3.058 ns   2.855 to 3.305 ns
Hold buffers after the tree        551                 \-
Design area after global route     1,475,645 um2       1,502,159 um2
WNS after global route             -0.04 ns            -0.10 ns
Global-route overflow              0                   0
Router violations by iteration     26,918, 3,670,      28,578, 3,754,
                                   3,227, 106, 7, 4,   3,240, 105, 0
                                   4, 0
Trunk nets                         1,388               2,297
=================================  ==================  ==================

The manufacturability report on the routed layout before antenna repair
(``5_2_route.odb``, one pass of the router with ladders) read:

::

  trunk nets                      1388
  off Metal4/Metal5               750
  below double spacing            207

Nine balance leaves ended 65 ps past the target, since their smallest cell
(``sg13g2_buf_8``) still carried them past it; the pass now takes such a
cell out. Three delay-cell outputs had no ladder site; the bridge and the
staggered stack now give them one. Nothing after the first antenna round
ran: no ECO, no sign-off run, no views and no own checks on the final
layout.
