.. ============================================================================
.. r09_rc_correlation.rst
.. Run record: flow parasitic estimate against sign-off extraction
.. ============================================================================

=======================================================
R09 Flow parasitic estimate against sign-off extraction
=======================================================

1 Run
=====

The routed layout of run R08 read -0.97 ns of setup slack (TNS -24.79 ns)
at the slow corner on sign-off's extraction before the ECO stage, while the
flow's own estimate reads -0.10 ns on the global-routed database. R09
compares the two parasitic models net by net on R08's databases and fits
new layer and wire RC values for the flow. It is an analysis run and
builds no layout.

The inputs are listed below. The extraction is the one that the first ECO
round (``5_4_eco_func``) read; its exported database is byte for byte R08's
``5_3_fillcell.odb``. Its slow and fast SPEF files differ only in
``*C_UNIT`` (1.12 and 0.88 PF), so resistance is the same at both corners.

==========================  =====================================================
Input                       Use
==========================  =====================================================
R08 ``5_1_grt.odb``         the flow's estimates (``estimate_parasitics
                            -global_routing`` and ``-placement``), timing
R08 ``5_3_fillcell.odb``    routed wire length per layer and vias per cut layer
R08 sign-off extraction     ``build/eco/base/5_4_eco_func/parasitics``, total
                            capacitance (ground and coupling) and the sum of
                            the resistors of each net
Platform ``setRC.tcl``      the flow's present layer and wire values
==========================  =====================================================

The whole run is one command, on 4 threads, in 3.5 minutes:

.. code-block:: sh

   python3 scripts/rc_correlation.py --build /var/cache/hartberg/r08/build \
     --work /var/cache/hartberg/rcwork/r09

It writes ``flow/layer_rc.tcl`` and a summary in the work folder, from which
every figure below is taken.

2 Method
========

The sample is every routed net of R08: 56,120 signal and 3,980 clock nets
by database type. The global-route estimate of a net is linear in the layer
and via values, so ``scripts/rc_correlation.tcl`` runs it once for each
routing layer and each cut layer with a unit value there and nearly zero
elsewhere. Each run gives, for every net, the length on that layer (route
and pin stubs together) or the via count that the estimator sees. The
placement estimate is run once in the same way for the Steiner length, with
the clock value set to twice the signal value so that the nets the
estimator treats as clock nets (2,619) can be told apart.

The layer values are a least-squares fit over the signal nets of sign-off's
capacitance on the estimator's lengths, and of sign-off's resistance on the
estimator's lengths and via counts, with no intercept and no negative term.
The wire values are a fit through the origin on the Steiner length, one for
the estimator's clock nets and one for the rest. A second fit on the routed
wire of ``5_3_fillcell.odb`` (capacitance per layer with a part per pin,
resistance per layer with a part per cut) is kept as the physical
reference. The fast values are fitted on the fast SPEF and come out as the
slow ones times 0.88/1.12.

Timing is read on ``5_1_grt.odb`` under the flow constraints
(``constraints/dpll_array.sdc``, as in the ECO stage), with OCV and
propagated clocks, at the slow corner. With sign-off's SPEF it reads
-0.965 ns and TNS -23.00 ns there, because 52 antenna diodes added in
routing are not in that database. The same session on
``5_3_fillcell.odb`` reads -0.97 ns and -24.79 ns, the ECO round's own
figures.

3 Fitted values
===============

The capacitance per layer at the slow corner is listed below. The estimate
and routed columns give the signal wire that each fit saw, in metres.

======  ========  ===========  =====  ===========  ==========  ========  ========
Layer   Platform  Fitted slow  Ratio  Fitted fast  Routed fit  Estimate  Routed
        (fF/um)   (fF/um)             (fF/um)      (fF/um)     (m)       (m)
======  ========  ===========  =====  ===========  ==========  ========  ========
Metal2  0.1691    0.1156       0.68   0.0908       0.1420      1.290     0.716
Metal3  0.1828    0.1951       1.07   0.1533       0.1941      1.421     1.421
Metal4  0.1665    0.1810       1.09   0.1422       0.1843      0.467     0.462
Metal5  0.0857    0.1848       2.15   0.1452       0.1815      0.638     0.628
Pin     \-        \-           \-     \-           0.229 fF    \-        \-
======  ========  ===========  =====  ===========  ==========  ========  ========

The resistance per layer and per via is listed below. The via values of the
routed fit are per cut, and they recover the 20 ohm that sign-off's
extraction sets for Via1 to Via4.

======  ========  ========  =====  ==========
Layer   Platform  Fitted    Ratio  Routed fit
======  ========  ========  =====  ==========
Metal2  2.535     0.447     0.18   0.438
Metal3  1.543     0.523     0.34   0.441
Metal4  0.631     0.537     0.85   0.433
Metal5  0.684     0.878     1.28   0.440
Via1    2.00      15.28     7.64   20.08
Via2    2.00      14.31     7.16   20.07
Via3    2.00      16.36     8.18   20.10
Via4    2.00      14.20     7.10   20.09
======  ========  ========  =====  ==========

Layer resistance is in ohm/um and via resistance in ohm. The wire values of
the placement estimate are listed below.

======  ======  ==========  ========  =====  ==========  =======  =====  =======
Nets    Count   R platform  R fitted  Ratio  C platform  C slow   Ratio  C fast
                (ohm/um)    (ohm/um)         (fF/um)     (fF/um)         (fF/um)
======  ======  ==========  ========  =====  ==========  =======  =====  =======
signal  57,481  2.073       1.688     0.81   0.1731      0.2118   1.22   0.1664
clock   2,619   2.486       2.062     0.83   0.1448      0.1500   1.04   0.1178
======  ======  ==========  ========  =====  ==========  =======  =====  =======

Metal1 carries no wire in the estimate (the signal layers start at Metal2
and pin stubs join at Metal2), so it keeps the platform's values. TopVia1
and TopVia2 take sign-off's cut resistance of 4.0 and 2.2 ohm.

4 Errors before and after
=========================

The error of a net is (estimate - sign-off) / sign-off at the slow corner.
The signal capacitance errors are listed below, over the 45,367 signal nets
of 1 fF and more, and over the 2,182 of them with 300 um of routed wire or
more. The sum ratio is the estimate's total over sign-off's.

=======================  ==========  =========  ======  =====  =====  ========
Estimate                 Nets        Sum ratio  Median  P5     P95    Mean abs
=======================  ==========  =========  ======  =====  =====  ========
Platform, routed wire    all         0.834      -0.11   -0.35  +0.30  0.177
Platform, global route   all         0.974      +0.26   -0.24  +1.65  0.502
Fitted, global route     all         1.014      +0.07   -0.27  +1.16  0.323
Platform, placement      all         0.837      -0.14   -0.37  +0.32  0.197
Fitted, placement        all         1.025      +0.06   -0.23  +0.62  0.203
Platform, routed wire    300 um up   0.756      -0.24   -0.51  +0.09  0.258
Platform, global route   300 um up   0.772      -0.22   -0.50  +0.13  0.247
Fitted, global route     300 um up   0.990      -0.03   -0.18  +0.29  0.111
Platform, placement      300 um up   0.793      -0.17   -0.48  +0.16  0.213
Fitted, placement        300 um up   0.972      +0.01   -0.36  +0.43  0.175
=======================  ==========  =========  ======  =====  =====  ========

The signal resistance errors are listed below, over all 56,120 signal nets.

=======================  ==========  =========  ======  =====  =====  ========
Estimate                 Nets        Sum ratio  Median  P5     P95    Mean abs
=======================  ==========  =========  ======  =====  =====  ========
Platform, global route   all         0.790      -0.29   -0.61  +0.47  0.346
Fitted, global route     all         1.035      +0.14   -0.22  +0.61  0.243
Platform, global route   300 um up   0.946      -0.10   -0.46  +0.80  0.296
Fitted, global route     300 um up   0.993      -0.00   -0.21  +0.29  0.114
Platform, placement      all         0.717      -0.62   -0.84  +0.35  0.572
Fitted, placement        all         0.833      -0.27   -0.55  +0.38  0.319
=======================  ==========  =========  ======  =====  =====  ========

The clock nets are listed below (3,764 of 1 fF and more for capacitance,
all 3,980 for resistance).

===========================================  =========  ======  =====  =====  ========
Estimate                                     Sum ratio  Median  P5     P95    Mean abs
===========================================  =========  ======  =====  =====  ========
Capacitance, platform, global route          1.060      +0.13   -0.22  +1.02  0.305
Capacitance, fitted, global route            1.244      +0.36   -0.16  +1.18  0.446
Capacitance, platform, placement             0.956      -0.01   -0.30  +0.42  0.184
Capacitance, fitted, placement               1.076      +0.11   -0.26  +0.53  0.205
Resistance, platform, global route           0.649      -0.43   -0.67  +0.11  0.396
Resistance, fitted, global route             1.125      +0.09   -0.09  +1.86  0.347
===========================================  =========  ======  =====  =====  ========

5 Timing
========

Setup at the slow corner on R08's ``5_1_grt.odb`` is listed below. The
offset is the median of (slack - sign-off slack) over the endpoints within
1 ns of failing in both readings.

==================  ========  ========  =======  ======  ========  =========
Parasitics          WNS (ns)  TNS (ns)  Failing  Offset  Mean abs  Endpoints
==================  ========  ========  =======  ======  ========  =========
Sign-off SPEF       -0.965    -23.00    96       \-      \-        698
Platform estimate   -0.101    -0.10     1        +0.193  0.339     453
Fitted estimate     -0.491    -17.41    78       +0.070  0.198     587
==================  ========  ========  =======  ======  ========  =========

The eight worst endpoints on sign-off's SPEF, each timed from the same
start point (``engine[0].u_engine.block_ref[3]``) under each estimate, are
listed below, with slack in ns.

=============================================  ======  ========  ======
Endpoint                                       SPEF    Platform  Fitted
=============================================  ======  ========  ======
engine[0].u_engine.early_timestamp[16]         -0.965  +0.173    -0.410
engine[0].u_engine.early_timestamp[6]          -0.898  +0.265    -0.419
engine[0].u_engine.early_timestamp[10]         -0.855  +0.022    -0.476
engine[0].u_engine.early_first                 -0.830  +0.171    -0.346
engine[0].u_store.slot[8].u_gate (clock gate)  -0.733  +0.253    -0.251
engine[0].u_engine.u_state_ram (SRAM)          -0.682  +0.286    -0.118
engine[0].u_engine.u_state_ram (SRAM)          -0.639  +0.286    -0.118
engine[0].u_store.slot[0].u_gate (clock gate)  -0.637  +0.485    -0.235
=============================================  ======  ========  ======

The worst path has 20 stages. Its clock latencies, arrival and heaviest
stages are listed below (delay in ns, load in fF at the output pin).

===================================  ===============  ===============  ===============
Item                                 SPEF             Platform         Fitted
===================================  ===============  ===============  ===============
Launch clock latency                 2.776            2.798            3.040
Capture clock latency                2.500            2.480            2.712
Data arrival                         11.700           10.549           11.361
``_91951_/Y`` (372 um, 201 on M5)    1.066 at 88.0    0.705 at 51.6    0.907 at 73.6
``_92057_/X`` (843 um, 610 on M5)    0.934 at 210.4   0.571 at 108.6   0.820 at 174.2
``place14312/X`` (221 um)            0.533 at 63.3    0.391 at 64.5    0.472 at 59.6
``block_ref[3]/Q`` (240 um, M3)      0.620 at 76.2    0.586 at 66.3    0.583 at 65.5
===================================  ===============  ===============  ===============

6 Cause and result
==================

The platform's Metal5 capacitance is half of sign-off's (0.086 against
0.185 fF/um), and Metal5 is the layer that crosses the SRAM strips, so the
long nets of the critical paths read 22% low on the global-route estimate.
Its via resistance is 2 ohm against the kit's 20, and its Metal2 and Metal3
resistance is 3 to 6 times too high. The totals hide this: the platform's
global-route capacitance over all nets is within 3% of sign-off's, because
the median net under 30 um reads 56% high (pin stubs drawn to the gcell
centres on Metal2), which offsets the long nets.

The fitted values take the long-net error from -22% to -3% in capacitance
and from -10% to 0% in resistance, and the median endpoint offset from
+0.193 ns to +0.070 ns. WNS moves from -0.101 ns to -0.491 ns and TNS from
-0.10 ns to -17.41 ns, against -0.965 ns and -23.00 ns on the SPEF. On the
worst path the estimate now misses by 0.555 ns in place of 1.138 ns.

What remains is spread, not bias. Two further fits were made on the same
data in the work folder. On the nets of 100 um and more, Metal3 to Metal5
moved by under 2% (Metal2 by 15%, since such nets bring fewer pin stubs).
On the 438 signal nets of the 96 failing paths, the layers moved by under
10%, and the fitted estimate of those nets is 3.5% under sign-off's in
total. The estimate of the three longest nets of the worst path is 17 to
19% under sign-off's, at the low end of the per-net spread (5th to 95th
percentile -18% to +29% for nets of 300 um and more), which no per-layer
value can carry. The flow will therefore still read about half a nanosecond better
than sign-off on the worst path of this layout.

The layer values are fitted on signal nets and apply to every net. The
clock trunks run at double spacing on Metal4 and Metal5, so their
global-route capacitance reads 24% high with the new values (6% with the
platform's). The placement estimate of the clock nets, on which the tree is
built, is within 8% in total.

7 Not checked
=============

``flow/layer_rc.tcl`` is not read by the flow, and no flow run has used it,
so its effect on placement, clock-tree and global-route repair, on area and
on run time is not known. The values are fitted on one layout (R08) and are
not checked on another. The fast values are the slow ones scaled, and hold
at the fast corner, the shift mode and the typical corner were not
compared. Resistance is compared as the sum of each net's resistors, not
from driver to each sink. Timing was compared on the endpoints within 1 ns
of failing and on eight paths only, and clock skew only through the
latencies of the worst path. The placement estimate was read on the
placement of ``5_1_grt.odb``, not on the placement or clock-tree
databases. Metal1 and the top vias are not fitted, and ``ECO_WIRE_SCALE``
was not revisited.
