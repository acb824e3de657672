.. ============================================================================
.. floorplan.rst
.. Floorplan, pins and placement of dpll_array
.. ============================================================================

=========================
dpll_array floorplan
=========================

1 Outline
=========

The block is a rectangle at 1.5:1 with its long side east-west. Its size is
derived by ``flow/floorplan.py`` from the synthesized netlist at a starting
utilization of 52%, counting standard cells and macros over the core. The
standard-cell area is the logic without the buffers that ABC inserts (the
flow removes them at the floorplan), with every flop at the area of its scan
twin and with one tie cell for every tied pin, since the floorplan gives each
tied pin a tie cell of its own. The derivation at the first synthesis of the
full RTL (``ENGINES`` = 4) is listed below, as the generator prints it.

================================  ======================
Quantity                          Value
================================  ======================
Logic cells, without ABC buffers  58,200
Flops                             8,614
Logic cell area                   866,431 um2
Scan flop increase                125,034 um2
Tie cells added at the floorplan  7,136
Standard-cell area                1,043,255 um2
Macro area (eight SRAMs)          691,602 um2
Core                              2245.44 x 1496.88 um
Die                               2302.08 x 1534.68 um
Aspect ratio, die and core        1.500
Utilization                       51.6 %
Band height                       374.22 um
================================  ======================

The core height is four bands of whole rows (99 rows of 3.78 um each), and
the core width the nearest whole number of sites (0.48 um) to 1.5 times the
height. Rounding the band to whole rows leaves the utilization at 51.6%. The
margin between die and core is 5 rows (18.90 um) north and south and 59
sites (28.32 um) east and west, so that both grids meet at the core corner
and the die keeps the core's ratio. The die origin is (0, 0), the origin of
every track grid. The outline is fixed at RTL freeze by giving the generator
the standard-cell area of that synthesis (``--cell-area``).

2 Bands and macros
==================

The core is cut into one horizontal band an engine, in lane order from south
(engine 0) to north. Each band carries its two SRAMs at its north edge in
orientation R0, so that their pins, all on the bottom edge, face south into
the band's own logic. The state RAM lies west of the spine, over the loop
datapath, and the history RAM east of it, over the history and detector
logic. Each macro sits on the site grid across and on the row grid up, at
most one row below the band's north edge. The lower-left corners of the
macros are listed below.

======  ========================  ========================  =================
Engine  State RAM 256x64 (um)     History RAM 512x32 (um)   Band (um)
======  ========================  ========================  =================
0       316.32, 272.16            1201.44, 200.34           18.90 to 393.12
1       316.32, 646.38            1201.44, 574.56           393.12 to 767.34
2       316.32, 1020.60           1201.44, 948.78           767.34 to 1141.56
3       316.32, 1394.82           1201.44, 1323.00          1141.56 to 1515.78
======  ========================  ========================  =================

The macros are found by master name and given to their engine by the index
of the first scope of their instance name, so no instance path is written
in the scripts.

Between the history RAMs of two bands 183 um of rows remain, and 255 um
between the state RAMs. West of the state RAMs a column of 288 um holds the
ingress logic, and east of the history RAMs a column of 656 um holds the
egress logic.

3 Spine
=======

A vertical channel 100 um wide runs through the middle of the core, from
x = 1101.04 um to 1201.04 um, between the two macros of every band. Nothing
but Metal5 crosses an SRAM, so every north-south net (register bus, resets,
scan enable, interrupt, clock trunk) runs in the spine or in the columns
beside the macros. Beside each macro strip the spine carries a partial
placement blockage that limits cell density there to 40%, which keeps room
for buffers and for routing. The APB slave, bridge and reset synchronizers
are drawn to its south end by the APB pins.

4 Pins
======

Pins are placed by ``flow/bands.tcl`` from port-name queries, lane e of each
bus spread evenly over band e's height on the horizontal track grid. Their
sides and layers are listed below.

===========================================  =====  ========  ==============================
Ports                                        Edge   Layer     Position
===========================================  =====  ========  ==============================
ing_valid, ing_index, ing_coarse, ing_thermo west   Metal3    lane e inside band e
egr_valid, egr_index, egr_freq, lock_vector  east   Metal3    lane e (12 lock bits) in band e
irq                                          east   Metal3    south end of band 0
clk, pclk                                    south  Metal4    either side of the spine centre
scan_in, scan_en, test_mode, rst_n           south  Metal2    west of clk, pitch 1.92 um
presetn, apb_*, scan_out                     south  Metal2    east of pclk, pitch 1.92 um
===========================================  =====  ========  ==============================

The clock pins sit on Metal4, so the clock roots start on a trunk layer.

5 Keep-outs
===========

Rows are cut 10 um back from every macro on all sides. The pin edge of an
SRAM therefore has a 10 um channel for its pin escapes, while the flops that
capture its outputs stay within 1.3 ns of wire of its pins, the margin the
512x32 read leaves. The partial blockages of the spine are the only other
keep-outs.

6 Tracks and routing layers
===========================

Metal1 to Metal5 carry tracks at 0.48 um across and 0.42 um up, the grid of
the cells, in place of the platform's tracks. Metal5 thus uses the technology
pitch of 0.42 um, on which every fourth track (1.68 um apart, the first at
y = 0.42 um) is reserved for the chip and blocked across the block. Signal
nets route on Metal2 to Metal5, with Metal1 used for pin access only.
Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 in reserve.

7 Placement
===========

Every flop is replaced by its scan twin right after the floorplan, before
the power grid. The engines' logic is held in its band by its anchors, the
lane pins on both edges and the SRAMs at the band's north edge, rather than
by placement regions. Exclusive regions, one a band and one for the shared
logic, were tried and made global placement diverge (GPL-0305) or put cells
over the macros. The band of each engine's registers is checked after global
placement by ``scripts/check_floorplan.py``, which requires 90% of them in
their own band.

Per-master padding of one site on each side (cells with four or more signal
pins) is applied before every placement step, and the post-legalization
optimizer is off because it does not honour it.
