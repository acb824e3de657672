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
====  =======  ===============  ==========  =========  ======  ========  =====  ===========  ==============

R03 ran at commit 2334b61. Area is the placed design area that the flow reports (cells and macros).
Hold, global-route overflow and DRC count wait for the clock tree and
routing. Records: ``r01_trial_e4.rst`` (R01 and the engine count),
``r03_scan.rst`` (R02, R03a and R03), ``r04_cts_trial.rst`` (R04, a
clock-tree trial without repair, timed with the sign-off SDCs).
