.. ============================================================================
.. integration.rst
.. Notes for integrating dpll_array into the chip
.. ============================================================================

============================
dpll_array integration notes
============================

1 Block
=======

``dpll_array`` is a flat hard block with ``ENGINES`` = 3. Samples enter on
the west edge, frequency words and status leave on the east edge, and the
APB slave, clocks, resets and test ports sit on the south edge. Its signal
routing stays on Metal1 to Metal5, its grid on Metal5 and TopMetal1, and
nothing is drawn on TopMetal2.

Every figure marked R14 is from run R14, a complete ``make signoff`` from a
clean checkout of commit e2a41c5 (*R14 make signoff from a clean checkout*,
section 1), and was read from that run's reports, final database and
hand-off views. A figure from another run names that run.

Release 1.0.1 samples both resets for assertion as well as release
(section 5). It keeps release 1.0's outline and pin places, which the
unchanged floorplan scripts set. Its layout, run R29 (*R29: release 1.0.1
with the trunk check after the antenna rounds*), passed sign-off, the
release run and every own check, with setup +0.049 ns, hold +0.031 ns,
core skew 0.452, 0.296 and 0.218 ns at the slow, typical and fast corners,
clock-pin slew 78 ps, power 50.8 mW and manufacturability counts a = b = c
= 0 (*Hartberg-DPLL reference-monitor array*, sections Targets and results
and Release). The other figures of these notes are release 1.0's unless
they name R29.

The block is signed off and released as 1.0 at commit 067d857, from the
layout of run R15, a complete ``make signoff`` from a clean checkout of that
commit (*R15 make signoff from a clean checkout (release 1.0)*). R15's final
database equals R14's byte for byte, so every figure marked R14 holds for
the release unchanged. In R15 every sign-off check and every check of the
project's scripts passed, with the verdict SIGNOFF PASS, and the release run
of the sign-off command on its database gave SIGNOFF PASS too (*Hartberg-DPLL
reference-monitor array*, section Release). The clock-pin slew is 81 ps at
worst against 150 ps, the core skew of ``clk`` is 0.487, 0.316 and 0.252 ns
at the slow, typical and fast corners against the specification's 0.600 ns,
and the manufacturability report counts a = b = c = 0. R14 recorded SIGNOFF
FAIL only because the pending list of its commit still held a row of an
earlier miss under which nothing failed any more; that row was removed
before R15.

1.1 Outline
-----------

The outline is a rectangle at 1.5:1, long side east-west, fixed at RTL freeze
from a starting utilization of 52%. Its derivation is given in *dpll_array
floorplan*, section 1. The final database of R14 has the outline below, with
its origin at the lower-left die corner.

==============================  ==========================================
Quantity                        Value
==============================  ==========================================
Die                             (0, 0) to (1995.84, 1330.56) um
Core                            (28.32, 18.90) to (1967.52, 1311.66) um
Core size                       1939.20 x 1292.76 um
Margin, east and west           28.32 um (59 sites)
Margin, north and south         18.90 um (5 rows)
Aspect ratio, die and core      1.500
Utilization at the floorplan    51.6% (R02 cell area on the R14 core)
Utilization, routed             59.1% with the six SRAMs (R14)
==============================  ==========================================

The utilization at the floorplan is below 52% because the core height is
rounded to whole rows in each of the three engine bands. No cell of the block
lies outside the core (R14), so the margin holds only wires.

2 Pins
======

The signal pins are placed from port-name queries by the floorplan scripts.
Lane *e* of every ingress and egress bus lies inside engine band *e*, the
ingress lanes on the west edge and the egress lanes with their 12 lock bits
on the east edge. The clocks sit on Metal4 either side of the south end of
the spine, with the scan inputs, test and reset ports west of ``clk`` and
the APB ports and scan outputs east of ``pclk``. Port functions are given in
*Hartberg-DPLL interface specification*, section 1. The pins of R14 are listed
in section 2.1.

2.1 Pin table
-------------

The table below was generated from the final database of R14
(``build/flow/results/ihp-sg13g2/dpll_array/base/6_final.odb``).

.. begin pin table

This part is generated from the database by ``openroad -python -exit
scripts/pin_table.py DATABASE.odb doc/integration.rst``, so changes belong in
the script rather than in the text. Block ``dpll_array`` has 462 signal pins
and the supply pins VDD and VSS on a die of 1995.84 x 1330.56 um, and its 3
engine bands split the west and east rows. Positions are pin centres along the
edge, y on the west and east edges and x on the south edge, and a bus row runs
from its lowest bit (First) to its highest (Last). Every signal pin is a
rectangle 0.20 um wide along its edge that reaches 0.80 um into the block.
Supply pins are straps 2.20 um wide from the south to the north edge, located
by their centre x. The pins are listed below.

==================  ======  =====  =========  =====  ==========  =========  ==========
Ports               Dir     Edge   Layer      Count  First (um)  Last (um)  Pitch (um)
==================  ======  =====  =========  =====  ==========  =========  ==========
ing_valid[0]        in      west   Metal3         1       26.88      26.88          \-
ing_index[3:0]      in      west   Metal3         4       33.60      53.76        6.72
ing_coarse[23:0]    in      west   Metal3        24       60.48     215.04        6.72
ing_thermo[31:0]    in      west   Metal3        32      221.76     430.08        6.72
ing_valid[1]        in      west   Metal3         1      457.38     457.38          \-
ing_index[7:4]      in      west   Metal3         4      464.10     484.26        6.72
ing_coarse[47:24]   in      west   Metal3        24      490.98     645.54        6.72
ing_thermo[63:32]   in      west   Metal3        32      652.26     860.58        6.72
ing_valid[2]        in      west   Metal3         1      888.30     888.30          \-
ing_index[11:8]     in      west   Metal3         4      895.02     915.18        6.72
ing_coarse[71:48]   in      west   Metal3        24      921.90    1076.46        6.72
ing_thermo[95:64]   in      west   Metal3        32     1083.18    1291.50        6.72
irq                 out     east   Metal3         1       22.68      22.68          \-
egr_valid[0]        out     east   Metal3         1       26.88      26.88          \-
egr_index[3:0]      out     east   Metal3         4       34.02      55.44        7.14
egr_freq[39:0]      out     east   Metal3        40       62.58     341.04        7.14
lock_vector[11:0]   out     east   Metal3        12      348.18     426.72        7.14
egr_valid[1]        out     east   Metal3         1      457.38     457.38          \-
egr_index[7:4]      out     east   Metal3         4      464.52     485.94        7.14
egr_freq[79:40]     out     east   Metal3        40      493.08     771.54        7.14
lock_vector[23:12]  out     east   Metal3        12      778.68     857.22        7.14
egr_valid[2]        out     east   Metal3         1      888.30     888.30          \-
egr_index[11:8]     out     east   Metal3         4      895.44     916.86        7.14
egr_freq[119:80]    out     east   Metal3        40      924.00    1202.46        7.14
lock_vector[35:24]  out     east   Metal3        12     1209.60    1288.14        7.14
scan_in[7:0]        in      south  Metal2         8      971.04     984.48        1.92
scan_en             in      south  Metal2         1      986.40     986.40          \-
test_mode           in      south  Metal2         1      988.32     988.32          \-
rst_n               in      south  Metal2         1      990.24     990.24          \-
clk                 in      south  Metal4         1      994.08     994.08          \-
pclk                in      south  Metal4         1     1001.76    1001.76          \-
presetn             in      south  Metal2         1     1005.60    1005.60          \-
apb_psel            in      south  Metal2         1     1007.52    1007.52          \-
apb_penable         in      south  Metal2         1     1009.44    1009.44          \-
apb_pwrite          in      south  Metal2         1     1011.36    1011.36          \-
apb_paddr[15:0]     in      south  Metal2        16     1013.28    1042.08        1.92
apb_pwdata[31:0]    in      south  Metal2        32     1044.00    1103.52        1.92
apb_prdata[31:0]    out     south  Metal2        32     1105.44    1164.96        1.92
apb_pready          out     south  Metal2         1     1166.88    1166.88          \-
apb_pslverr         out     south  Metal2         1     1168.80    1168.80          \-
scan_out[7:0]       out     south  Metal2         8     1170.72    1184.16        1.92
VDD                 power   over   TopMetal1     26       49.32    1939.32       75.60
VSS                 ground  over   TopMetal1     26       56.52    1946.52       75.60
==================  ======  =====  =========  =====  ==========  =========  ==========

.. end pin table

3 Clocks
========

The block has two clocks, each with its own pin and tree. They are listed
below with the insertion delay of the built tree (the mean arrival at the
registers) and the skew, at the slow, typical and fast corners of R14.

=====  ======================  ========  ====================  ====================
Clock  Source in the chip      Period    Insertion (ns)        Skew (ns)
=====  ======================  ========  ====================  ====================
clk    core clock, 115 MHz     8.695 ns  2.68 / 1.71 / 1.17    0.487 / 0.316 / 0.252
pclk   APB bus clock, 50 MHz   20.0 ns   1.23 / 0.78 / 0.53    0.046 at most
=====  ======================  ========  ====================  ====================

The skew of both clocks is within the specification's 0.6 ns at the three
corners (R14).

In the functional mode ``clk`` and ``pclk`` are asynchronous, and the chip can
drive them from unrelated sources at any phase. Every path between them is a
synchronizer or a payload held stable behind one, and each is bounded inside
the block by a maximum delay of one core period. The chip must not time or
balance the two against each other in this mode. In the shift mode the tester
pulses both clocks in phase at 40 ns, and a scan chain passes from ``pclk``
to ``clk`` flops through a lockup latch. The shift timing takes the two as
clocks of one period and phase, with no skew between their pins allowed for,
so the chip must deliver ``clk`` and ``pclk`` from one source and balance
them to the pins in that mode.

The APB handshake recovers from a core reset only while four ``clk``
periods are shorter than two ``pclk`` periods, which leaves 5.2 ns at
115 MHz and 50 MHz. With ``clk`` below 100 MHz, or ``pclk`` above 57.5 MHz,
an APB transfer started as the core leaves reset can wait for its
acknowledge until the next reset (``doc/verification.rst`` section 8).

The clock-pin slew at the registers is 81 ps at worst at the typical corner,
and none of the 6,508 clock pins exceeds the limit of 150 ps (R14). The clock
pins present 0.152 pF (``clk``) and 0.087 pF (``pclk``) at the slow corner in
the Liberty views. ``clk`` is the largest load of any pin, and the next is
0.146 pF (``apb_pwdata[22]``, R14).

4 Port budgets
==============

The budgets count from the mean arrival of the capturing or launching clock
at the block's registers, not from the clock pin. The registers on port paths
lie within 0.132 ns of that mean for ``clk`` and 0.034 ns for ``pclk`` in the
functional mode, both at the slow corner, the worst of the three (R14). The
Liberty views carry the block's arcs from its clock pins with the insertion
delay included, so chip timing with them needs no correction. Inputs, the
clocks included, are timed with an ``sg13g2_buf_2`` as driver and outputs
with a 20 fF load, under 5% derates early and late on cells and nets. The
chip must drive every input at least as strongly and load every output with
no more than 20 fF, wire included.

4.1 Functional mode
-------------------

The functional mode runs ``clk`` at 8.695 ns with 0.26 ns of setup
uncertainty and ``pclk`` at 20.0 ns with 0.6 ns, both with 0.05 ns of hold
uncertainty (``constraints/func.sdc``). The budgets are listed below as
minimum and maximum delay outside the block.

======================================  =====  ===========  ===========
Ports                                   Clock  Input (ns)   Output (ns)
======================================  =====  ===========  ===========
ing_valid, ing_index, ing_coarse,       clk    0.0, 3.9     \-
ing_thermo
egr_valid, egr_index, egr_freq          clk    \-           0.0, 3.5
lock_vector, irq                        clk    \-           0.0, 4.8
scan_in                                 clk    0.0, 3.9     \-
scan_out                                clk    \-           0.0, 3.5
apb_psel, apb_penable, apb_pwrite,      pclk   0.0, 10.0    \-
apb_paddr, apb_pwdata
apb_prdata, apb_pready, apb_pslverr     pclk   \-           0.0, 10.0
======================================  =====  ===========  ===========

``test_mode`` and ``scan_en`` are held low in this mode and are not timed.
``rst_n`` and ``presetn`` are asynchronous inputs, described in section 5.

For an input with budget *d*, the chip's launch and wire may take at most
*d* after the clock edge at the block's registers, and its data must not
change before that edge. For an output with budget *d*, the chip's wire and
capture setup may take at most *d* before the next edge, and its capture
hold requirement, counted from the edge at the block's registers, must not
exceed zero. A chip whose own port registers sit at the block's insertion
delay therefore has the budgets in full.

4.2 Shift mode
--------------

The shift mode runs both clocks at 40 ns in phase, with the uncertainties of
the functional mode (``constraints/shift.sdc``). The scan ports are budgeted
as below. Every other input and output keeps its functional budget, taken
against the 40 ns clocks.

==================  =====  ===========  ===========
Ports               Clock  Input (ns)   Output (ns)
==================  =====  ===========  ===========
scan_en, scan_in    clk    0.0, 10.0    \-
scan_out            clk    \-           0.0, 10.0
==================  =====  ===========  ===========

``test_mode``, ``rst_n`` and ``presetn`` are held high in this mode. The mode
does not hold ``scan_en``, so capture cycles at the shift period are timed
in it as well.

5 Resets
========

Each clock has its own reset, active low. In the functional mode each reset
pin is sampled for assertion and for release by a two-flop synchronizer in
every domain that reads it, so the chip can assert and release it at any time
relative to the clocks. ``rst_n`` is read on ``clk`` by the core and on
``pclk`` by the APB slave, and ``presetn`` is read on ``pclk``. Inside the
block the wire from ``rst_n`` to each synchronizer is bounded at one core
period and the wire from ``presetn`` at one APB period. The resets are listed
below.

=======  ======  ==============  ==================================================
Reset    Clock   Minimum length  Alone, it clears
=======  ======  ==============  ==================================================
rst_n    clk     40 ns           the core-domain control and status registers
                                 (ingress decode, pending samples, updates in
                                 flight, flags, engine registers, egress and
                                 ``irq``). SRAM contents, the write stage and the
                                 read latch are kept. A transfer whose access
                                 phase meets it before ``apb_pready`` is high
                                 ends with PSLVERR.
presetn  pclk    40 ns           the APB slave and its half of the handshake. The
                                 core domain runs on, and a transfer that the core
                                 had already taken completes without a response.
=======  ======  ==============  ==================================================

A reset takes effect only while its clock runs, because it is sampled. The
minimum lengths are counted with the clocks running, and 40 ns is two
``pclk`` periods and more than four ``clk`` periods, so every synchronizer
samples the reset low at least once. ``clk`` must run continuously. ``pclk``
may stop only while no APB transfer is in progress, and a ``presetn`` pulse
that starts while ``pclk`` is stopped must be held low until ``pclk`` has run
for 40 ns. The resets may be asserted alone or together.

The core enters reset just after the second or third rising ``clk`` edge
after ``rst_n`` falls and runs normally until then, so samples can still be
taken and words can still leave. ``egr_valid``, ``lock_vector`` and ``irq``
clear one ``clk`` edge after that. It leaves reset at the second or third edge
after ``rst_n`` rises. The APB side sees the core in reset from the second or
third ``pclk`` edge after the fall until two or three ``pclk`` edges after
the rise. The APB slave enters and leaves its own reset at the second or
third ``pclk`` edge after ``presetn`` falls and rises. The first transfers
after each reset are given in *Hartberg-DPLL interface specification*,
section 5.

In test mode the synchronizers are bypassed and both reset pins act straight
on the flops. The chip must therefore hold ``rst_n`` and ``presetn`` high,
without glitches, for the whole of the shift.

6 Scan and test
===============

Every flop is a scan flop, and the 6,507 flops are stitched into eight
chains, chain *i* from ``scan_in[i]`` to ``scan_out[i]``. The chains of R14
are listed below, from the chain trace of its final database.

=====  =====  ===========  =======
Chain  Flops  pclk flops   Lockups
=====  =====  ===========  =======
0      813    0            0
1      813    0            0
2      814    0            0
3      813    0            0
4      813    0            0
5      814    91           1
6      813    0            0
7      814    0            0
=====  =====  ===========  =======

The longest chain differs from the shortest by 0.12%, within the
specification's 10%. A chain shifts in as many cycles as it has flops, and the
bit presented on ``scan_in[i]`` at edge *n* appears on ``scan_out[i]`` after
edge *n* + *L* - 1 for a chain of *L* flops. A shift simulation through every
chain passed on the netlist of R14's final database.

During shift the chip must hold the conditions below.

===========  ==============================================================
Port         In shift
===========  ==============================================================
test_mode    high, reset synchronizers bypassed
scan_en      high to shift, and the test enable of every clock gate
rst_n        high
presetn      high
clk, pclk    pulsed in phase at 40 ns from one source
===========  ==============================================================

``test_mode`` is held by case analysis in both modes and is never timed, so
the chip must change it only while the clocks are stopped. In functional
operation ``test_mode`` and ``scan_en`` must be low. ``scan_in`` may then be
at any level, and ``scan_out`` follows the last flop of its chain, so pins
that the chip shares with other functions must be multiplexed outside the
block.

7 Power
=======

The supply pins VDD and VSS are vertical TopMetal1 straps from the south to
the north die edge, in pairs with VDD west of VSS and 5.0 um between them
(section 2.1). Each strap is 2.20 um wide, so one column of TopVia2 fits on
it (0.90 um cuts inside 0.50 um of TopMetal1 enclosure, *SG13G2 Layout
Rules*, section 5.24). The chip joins the straps from TopMetal2, or at their
ends on the north and south edges.

Below the pins the grid has Metal1 rails on every row edge, horizontal
Metal5 straps 1.00 um wide (one pair every 60.48 um over the core, one strap
a net every 20.16 um over each SRAM), and rail stacks up to TopMetal1. There
is no Metal4 strap and no TopMetal2 shape. The grid is described in *Power
grid*, sections 1 to 4. The worst grid current is 27% of the technology
LEF's DC limit, on Metal1 (R14).

7.1 IR-drop share
-----------------

The specification limits the static drop to 3% a rail for the whole chip.
The drops of the chip's grid and of the block add, so the limit is split in
half between them, as listed below.

==================================  ====================  ====================
Item                                VDD                   VSS
==================================  ====================  ====================
Limit for the chip, pad to cell     3% (36 mV)            3% (36 mV)
Block, from its pins to a cell      1.5% (18 mV)          1.5% (18 mV)
Chip, from its pads to every        1.5% (18 mV)          1.5% (18 mV)
point of the block's pins
Block's static drop (R14)           2.48 mV (0.21%)       3.17 mV (0.26%)
==================================  ====================  ====================

The R14 drop is the sign-off analysis at the workload's typical power
(48.6 mW), with every point of the TopMetal1 pins held at the supply. A chip
that joins the straps only at their north and south ends adds the straps' own
drop, estimated at 5.4 mV for the grid's design load (*Power grid*, section
5), and the block still stays within its 18 mV. The split is fixed, so the
part of the block's share that R14 leaves unused is not available to the
chip, because it depends on the block's activity and layout.

8 Routing over the block
========================

8.1 Reserved Metal5 tracks
--------------------------

One Metal5 track in four stays clear across the whole block for the chip.
The Metal5 tracks of the block run east-west at a 0.42 um pitch from
y = 0.42 um, and every fourth track from that one is reserved, 792 tracks at
y = 0.42 + 1.68 *k* um for *k* = 0 to 791 (0.42 to 1329.30 um, R14). Each is
open from the west die edge to the east one.

A chip wire on a reserved track must be 0.20 um wide and centred on it. It
crosses the block straight, because Metal4 and TopMetal1 are obstructed over
the whole outline and no via can be dropped inside it. The block's own Metal5
shapes keep at least the kit's spacing to such a wire. Its signal wires on the
tracks beside a reserved one stand 0.22 um from it (22,651 shapes, clock
leaves included, R14). Its 1.00 um supply straps and 5,875 of its supply
via pads stand 0.24 um from it, and its other supply shapes at least
0.43 um (R14). The block's clock trunks keep double spacing to a chip wire as
well. Of their 8,431 Metal5 shapes, 8,410 lie on the middle track between
two reserved tracks and keep 0.64 um, and the other 21, on seven trunk
nets, keep 0.43 um, above the 0.42 um that the trunk rule asks (R14).

The manufacturability rules hold a clock trunk to double spacing (0.42 um on
Metal5) in the chip as in the block. A chip clock trunk beside the block's
0.22 um neighbours would break that, so chip clock trunks must not use the
reserved tracks over the block. Chip signal nets and clock leaves can use
them. The hand-off abstract enforces this for a router that applies the
trunk rule's spacing to obstructions, because a trunk with 0.42 um on either
side needs 1.04 um of Metal5 and an opening is 0.62 um wide (section 8.3).

8.2 TopMetal2
-------------

The block draws nothing on TopMetal2, so the chip may route signals and
supply straps on it anywhere over the block. The kit's TM2.bR rule (5 um
between TopMetal2 lines where one is wider than 5 um and they run side by
side for more than 50 um, *SG13G2 Layout Rules*, section 5.25) is met by the
block as it stands (the sign-off DRC of R14 ran it without a marker) and
binds only the chip's own TopMetal2 shapes, straps and rings included. The
chip must measure it on its own layout over the block. The layout of R14
holds no metal fill, and the sign-off DRC of R14 did not run the kit's
density rules, so fill and the density of every layer over the outline
(TopMetal2 included) are left to the chip.

8.3 Hand-off abstract
---------------------

The abstract ``dpll_array.lef`` obstructs the whole outline on every layer
that the block draws on, Metal1 to TopMetal1, except at the reserved Metal5
tracks. Each of these is open over its 0.20 um band and the Metal5 spacing of
0.21 um on either side, so that a minimum-width chip wire on the track keeps
the minimum spacing to the obstruction. The Metal5 obstruction between two
openings is a strip 1.06 um high across the block, written with
``DESIGNRULEWIDTH 0.20``, so that the chip's router spaces its wires from the
strip as from a minimum-width wire and a chip wire fits exactly in the band.
The openings are computed from the Metal5 track grid of the final database,
and the abstract of R14 leaves all 792 open.

``make views`` writes the abstract and the other hand-off views into
``build/views``. It fails when a Metal5 shape of the block itself comes
closer to a reserved band than the Metal5 spacing table allows for the
shape's width and length, or when a Metal5 obstruction or pin of the
abstract covers a band (``scripts/check_handoff_lef.py``). The stock
abstract obstructs all of Metal5 and fails the same check, which
``tests/lef_negative.sh`` shows on every run. The views are listed below.

=======================  =====================================================
File                     Contents
=======================  =====================================================
dpll_array.gds           final layout
dpll_array.lef           abstract with the reserved Metal5 tracks open
dpll_array.v             netlist without supply pins, fill and decap cells
dpll_array_CORNER.lib    timing model at the slow, fast and typ corners
dpll_array_CORNER.spef   parasitics of that corner's model
dpll_array_func.sdc      functional constraints, as timed on the built tree
dpll_array_shift.sdc     scan shift constraints, as timed on the built tree
=======================  =====================================================

The timing models are made from the functional constraints. Their port
budgets, loads and derates are set aside by ``write_timing_model``, and the
input driving cell is left out, because the tool would otherwise add the
driver of the clock port to every arc. The chip's own drivers and loads
therefore apply. ``make signoff`` gives the views sign-off's extraction of
each corner, and in R14 the slow and fast SPEF files carry 12% more and 12%
less capacitance than the typical one, with the same resistance. Without a
given SPEF (``VIEWS_SPEF_slow`` and the like) each corner is extracted with
the kit's one set of rules, and the three files then hold the same
parasitics.

9 Keep-outs and halos
=====================

The abstract carries no halo, and its size is the die. The block needs no
keep-out from the chip's cells beyond its outline, because all of its cells
lie inside the core. The chip must leave room at the pin edges for its router
to reach the pins at the pitches of section 2.1, which are tightest on the
south edge (1.92 um on Metal2). No chip shape may enter the outline except on
the reserved Metal5 tracks, on TopMetal2 and in the TopVia2 cuts onto the
supply straps.

Inside the block the keep-outs listed below are set by the floorplan and
grid scripts. They are given so that the chip knows where the block's cells
and wires are sparse, and they ask nothing of the chip.

==================================  ==========================================
Keep-out                            Extent
==================================  ==========================================
Rows around every SRAM              cut 10 um back on all sides (10.08 um at
                                    the closest row, R14)
Rails and stacks around every SRAM  2 um halo
Spine beside each SRAM strip        x = 947.92 to 1047.92 um, cell density
                                    at most 40%
Cells with four or more signal      one site (0.48 um) of padding on each
pins                                side
==================================  ==========================================

The spine blockages of R14 span y = 247.04 to 449.82 um, 677.96 to
880.74 um and 1108.88 to 1311.66 um, one beside each engine's SRAM strip. The
SRAMs themselves block Metal1 to Metal4, and Metal5 is the only block layer
that crosses them.

10 Release 1.1
==============

Release 1.1 is deferred and is not part of release 1.0.1; it was an ECO on
release 1.0's layout that adds a lock-loss interrupt for the firmware of the
sync controller. Its outline, pins, their order and supply straps are those
of release 1.0, and only its hand-off views differ, since its layout gains
the lock-loss logic. The register changes are listed below;
*Hartberg-DPLL interface specification*, section 3.7, gives every cycle.

=============================  ====================================================================
Register                       Change in release 1.1
=============================  ====================================================================
CONFIG (0x0004), [15:12]       revision: 1 in release 1.1, 0 in releases 1.0 and 1.0.1
Engine IRQ_MASK (0x030), [4]   lock-lost class, reset to 0 (in releases 1.0 and 1.0.1 it reads 0)
Engine LOCK_LOST (0x034)       [11:0], W1C: reference r lost its lock through the lock window, the
                               hit limit or a loss of reference (never through a disable)
=============================  ====================================================================

A driver reads CONFIG first and uses LOCK_LOST and IRQ_MASK bit 4 only when
the revision field is 1 or more. A driver written for release 1.0 runs
unchanged on release 1.1 as long as it writes zero to IRQ_MASK bit 4, which
every field that is not listed must get. In releases 1.0 and 1.0.1, offset
0x034 ends with PSLVERR. A bit of LOCK_LOST stays set until software clears it, so a
fall followed by a new lock between two reads of LOCK is no longer lost.
