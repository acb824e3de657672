.. ============================================================================
.. r10_trunk_ladders.rst
.. Run record: clock-trunk shapes off Metal4 and Metal5, and via ladders
.. ============================================================================

=====================================================
R10 clock-trunk shapes off Metal4 and Metal5
=====================================================

1 The miss
==========

The manufacturability report of run R08 read a = 5,437, b = 0, c = 0 on the
final layout. Every one of the 5,437 shapes is a Metal2 or Metal3 wire or
via pad of a trunk net outside the cells that the trunk connects; no trunk
shape on Metal4 or Metal5 was below double spacing.

::

  (a) clock trunk segments off Metal4/Metal5 or below double spacing
    clock nets                      3984
    trunk nets                      2297
    trunk shapes on Metal4/Metal5   20361
    off Metal4/Metal5               5437
    below double spacing            0

2 Triage of the R08 layout
==========================

``openroad -python -exit scripts/trunk_triage.py 6_final.odb 5_3_fillcell.odb``
sorts the shapes of R08's final layout by the net's type, taken from the
names that the tree builder and the flow's own passes give, and by cause. A
net with no Metal4 or Metal5 wire at all was joined below Metal4 (pins too
close for the router to climb); a net whose off-layer shapes all lie within
2 um of a connected cell was left by a jog at the pin (no straight via stack
over the pin); the rest run further along Metal2 or Metal3 inside the pin's
gcell. Nets whose wire differs between the layout before the ECO
(``5_3_fillcell``) and the final one were rerouted by the ECO. The totals by
type are listed below.

===================================  =====  ======
Net type                             Nets   Shapes
===================================  =====  ======
tree builder (``clknet_*``)          661    2,700
balance buffers (``clkbal_*``)       599    2,048
other (gated roots, gate outputs)    107    396
SRAM branches (``sram_align_*``)     36     133
tree builder, clock-gate input       13     111
other, clock-gate input              11     49
===================================  =====  ======

The totals by cause are listed below; 13 of the nets (181 shapes) were
rerouted by the ECO, the rest are as the route stage left them.

===================================================  =====  ======
Cause                                                Nets   Shapes
===================================================  =====  ======
no Metal4/Metal5 wire, pins joined below Metal4      815    2,859
Metal2/Metal3 run away from the cells (in the gcell) 418    2,067
jog at the pin, within 2 um of the cell              194    511
===================================================  =====  ======

The balance buffers sit beside the leaf driver whose net they cut (median
span 11 um), up to five in a chain, and the SRAM alignment buffers stand in
chains below each SRAM. The global route of a trunk has Metal1 to Metal4
guides in the gcell of every pin (7.2 um) and only Metal4 and Metal5 between
gcells, so two pins in neighbouring gcells may be joined on Metal3, and the
router takes Metal2 and Metal3 freely within a pin's gcell before it climbs.
One R08 net, for example, joins a ``sg13g2_buf_16`` to the abutting balance
buffer by a 9.3 um Metal3 wire inside their two gcells.

3 Attempts
==========

3.1 Trunks rerouted alone on R08's routed layout (R10a)
-------------------------------------------------------

Every trunk of R08's ``5_3_fillcell.odb`` lost its wires and was routed
again on the routed layout, with each trunk pin lifted to Metal4 by a via
ladder (``flow/trunk_ladder.tcl``, first form without guide changes). The
router converged (12,629, 4,407, 4,409, 149, 1, 0 violations), and the
report read 3,921 shapes off Metal4 and Metal5 and 3,826 below double
spacing. The router still joined the Metal4 pins through Metal2 and Metal3
where the guides had those layers, and next to the ladder pins other nets
ran on the neighbouring Metal4 track, 0.28 um from the trunk (2,394 of the
3,826). Two fixes followed: trunks whose pins all have a ladder lose their
Metal1 to Metal3 guides to Metal4, and the Metal4 tracks beside a ladder pin
are obstructed in the ladder master.

3.2 Full detailed route with ladders on R08's global route (R10b)
-----------------------------------------------------------------

The same global route (R08's ``5_1_grt.odb``) was routed again by the
route stage with ladders on every trunk pin, the Metal1 to Metal3 guides of
the trunks lifted to Metal4, and the Metal4 tracks beside each ladder pin
obstructed (variant ``lad``, 6 threads). The router converged as in R08
(31,612, 4,328, 3,780, 129, 0 violations against R08's 28,578, 3,754,
3,240, 105, 0) in 31 minutes. The report on the routed layout before
antenna repair read:

::

  trunk nets                      2297
  off Metal4/Metal5               1260
  below double spacing            294

By cause, 1,049 of the 1,260 shapes run along Metal2 or Metal3 away from
the cells and 148 are jogs at a pin; 12 pins had no ladder site. The
router had left its guides: one SRAM branch net, with guides on Metal4 and
Metal5 only, joins its two ladder pins by a 10.3 um Metal3 wire. The 294
spacing shapes are the router's own wrong-way Metal4 jogs, 0.22 to 0.33 um
from another net. The first antenna round then stopped the route: with
every trunk cell swapped to its ladder master, the global router had
marked the cells' nets, and ``repair_antennas`` in the same session
rerouted them all globally (GRT-0273 on 70 trunks, their non-default rule
dropped for congestion). Each antenna round became a session of its own.

3.3 Trunks routed first and alone (R10c)
----------------------------------------

With the guides lifted, the router still left them. The trunks of R11's
global route (1,388 nets, after the delay-cell balance) were therefore
routed alone: ladders on every pin, every other net's guides held back,
and the signal layers set to Metal4 and Metal5 for that pass. The router
converged (3,038, 20, 4, 4, 0 violations) in about 7 minutes on 4 threads,
and the report on that database read:

::

  trunk nets                      1388
  off Metal4/Metal5               0
  below double spacing            26

The 26 are the router's wrong-way Metal4 jogs, 0.22 um from another trunk
or 0.355 um from a via pad of the grid. A second session of the router on
that database (the antenna rounds and every ECO round route again) stopped
twice, which two fixes followed:

- The connectivity check broke 39 trunks (DRT-0206): it joins objects only
  where their end points meet and does not read patch rectangles, and the
  ladder's Metal4 patch was the only join to the router's wire. The ladder
  now draws Metal4 wire from the Via3 to each end point of the router's
  wire on the lifted pin, and the bridge as wire from inside the pin.
- 151 spacing markers: 131 on Metal1, where a Via1 pad that left its pin
  rectangle came 0.035 um from another rectangle of the same pin (a notch),
  and 20 on Metal4, the router's own jogs against the grid's via pads at
  less than the trunk spacing. A Metal1 pad or bridge now keeps 0.18 um
  from every rectangle of its pin that it does not touch; the Metal4 ones
  the router repairs in its second pass.

3.4 Full route stage in sessions (R10d)
---------------------------------------

R11's global route was routed again by the route stage as it now stands
(variant ``lad2``, commit 446c807, 8 threads): the trunks alone in one
session (3,038 to 0 router violations in six iterations), then the other
nets in a session of their own (26,173, 2,631, 1,929, 77, 4, 4, 0). In one
session the second router call had kept the first call's Metal4-Metal5
range and crawled (10% of its first iteration in 21 minutes, against half a
minute), so the passes were split. The report read, after the trunk pass
and after the pass for the other nets:

=========================  ===========  ===============
Count                      Trunk pass   Both passes
=========================  ===========  ===============
Trunk nets                 1,388        1,388
Off Metal4/Metal5          0            206
Below double spacing       26           0
=========================  ===========  ===============

The 206 shapes belong to 31 trunks that the second pass ripped up and
rerouted with the cells back on their own masters: 10 of them carried the
trunk pass's spacing markers, the other 21 met the other nets. A second
router call within the trunk pass, once the ladders are in the nets, now
repairs the first kind on Metal4 and Metal5 (a7208ed). The first antenna
session then crashed: it read its ladder masters under a library name that
the database already held (``ladder_1``), and the timer had no cell for
masters made in the first session; both are fixed in 9b73abd.

3.5 Trunk repair session and antenna rounds (R10e)
--------------------------------------------------

With a session of its own that checks the routed trunks again between the
trunk pass and the other nets (variant ``lad3``, commit b55e8e5), the trunk
repair went from 20 markers to 0, and the report on the routed layout read
122 shapes off Metal4 and Metal5 and none below double spacing, against 206
and 0 without it. The antenna rounds of R10d (commit d40b54d) then took up
34 trunks that the other nets' pass had left on Metal1 pins; they are
routed anew, with their ladders, in the antenna session. After three
antenna rounds, the fill and the fill stage, R10d's layout read:

::

  trunk nets                      1388
  off Metal4/Metal5               138
  below double spacing            0

The shapes that remain belong to trunks that the router ripped up in a pass
that routes beside them, other nets in the route pass or the diodes in an
antenna round, and routed again from the cells' Metal1 pins. Holding the
trunks fixed in those passes (a wire of type FIXED, which the router does
not rip up) is the next step; it was not tried here.

4 Timing on the fitted RC
=========================

The first ECO round of R10d read the routed layout on sign-off's
extraction at WNS -0.55 ns and TNS -5.30 ns at the slow corner, against
-0.97 ns and -24.79 ns in R08 before its ECO, with the global route's own
estimate at -0.04 ns (R11) against -0.10 ns (R08). The flow's estimate
still reads about half a nanosecond better than sign-off on the worst path,
as the correlation of run R09 predicted, and the ECO's residue fell to a
fifth in TNS. The round repaired it to +0.03 ns on its estimate, buffered
three scan inputs and found 15 SRAM outputs within 10% of their
capacitance limit, and rerouted 618 nets.

3.6 Trunk wires held fixed (R10f)
---------------------------------

The trunk wires were then held FIXED after their repair session, which the
router reads as a net not to rip up (commit 569340f, variant ``lad3``,
R11's global route again). The other nets' pass converged (24,072, 2,488,
1,805, 86, 6, 5, 5, 0 violations), and the report on the routed layout,
before antenna repair, read:

::

  trunk nets                      1388
  off Metal4/Metal5               0
  below double spacing            122

No trunk shape leaves Metal4 and Metal5 any more. The 122 shapes of 46
trunks now stand closer than the trunk spacing to other nets, 103 on Metal4
and 19 on Metal5, most 0.22 to 0.36 um from a signal wire on the next track:
the router keeps the trunks' double spacing while it routes a trunk, but
not while it routes another net beside a trunk that it holds fixed. The
count is the same as R10e's, made of spacing instead of layers. What is left
is to have the other nets keep the trunk spacing, for example by
obstructing the tracks beside each trunk wire for that pass.

5 Stages not yet run through
============================

On R10f's layout the antenna rounds ran in their own sessions (11, 1 and 1
net violations in rounds 1 to 3; one trunk that took a diode was routed
anew with its ladders); the session was stopped in round 4 when this record
was written. On R10d's layout the first ECO round's routing ran as far as
its pass for the other nets: the trunk pass and the trunk repair, each
capped at 10 iterations, stopped at 35 and 34 markers beside the routed
nets, the trunks were then held FIXED, and the pass for the other nets
stood at 24 violations after 35 iterations (1,737, 285, 252, 7, 5 ... 24)
when it was stopped. A trunk that still carries a marker must not be held
fixed, or the other nets' pass cannot clear it, so only the route stage now
holds its trunks fixed (29074fe), after a repair that ended at 0 markers in
R10f; this was not run again. The later ECO rounds, the fill stage after
them, the GDS and the sign-off run on a layout of this flow are open.
