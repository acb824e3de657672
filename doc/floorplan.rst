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
full RTL at ``ENGINES`` = 3 (run R02) is listed below, as the generator
prints it.

================================  ======================
Quantity                          Value
================================  ======================
Logic cells, without ABC buffers  43,614
Flops                             6,507
Logic cell area                   642,680 um2
Scan flop increase                94,450 um2
Tie cells added at the floorplan  5,386
Standard-cell area                776,220 um2
Macro area (six SRAMs)            518,701 um2
Core                              1939.20 x 1292.76 um
Die                               1995.84 x 1330.56 um
Aspect ratio, die and core        1.500
Utilization                       51.6 %
Band height                       430.92 um
================================  ======================

The core height is three bands of whole rows (114 rows of 3.78 um each), and
the core width the nearest whole number of sites (0.48 um) to 1.5 times the
height. Rounding the band to whole rows leaves the utilization at 51.6%. The
margin between die and core is 5 rows (18.90 um) north and south and 59
sites (28.32 um) east and west, so that both grids meet at the core corner
and the die keeps the core's ratio. The die origin is (0, 0), the origin of
every track grid. The outline is fixed at RTL freeze by giving the generator
the standard-cell area of that synthesis (``--cell-area``, set from
``FLOOR_CELL_AREA`` in ``flow/config.mk``), so a later synthesis cannot move
the outline, the bands or the macros. The die area of 2,655,585 um2 stands
against the specification's limit of 2,655,600 um2, and the floorplan check
holds the die at 1995.84 x 1330.56 um.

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
0       163.20, 328.86            1048.32, 257.04           18.90 to 449.82
1       163.20, 759.78            1048.32, 687.96           449.82 to 880.74
2       163.20, 1190.70           1048.32, 1118.88          880.74 to 1311.66
======  ========================  ========================  =================

The macros are found by master name and given to their engine by the index
of the first scope of their instance name, so no instance path is written
in the scripts.

Between the history RAMs of two bands 240 um of rows remain, and 312 um
between the state RAMs. West of the state RAMs a column of 135 um holds the
ingress logic, and east of the history RAMs a column of 503 um holds the
egress logic.

3 Spine
=======

A vertical channel 100 um wide runs through the middle of the core, from
x = 947.92 um to 1047.92 um, between the two macros of every band. Nothing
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

============================================  =====  ========  ==============================
Ports                                         Edge   Layer     Position
============================================  =====  ========  ==============================
ing_valid, ing_index, ing_coarse, ing_thermo  west   Metal3    lane e inside band e
egr_valid, egr_index, egr_freq, lock_vector   east   Metal3    lane e (12 lock bits) in band e
irq                                           east   Metal3    south end of band 0
clk, pclk                                     south  Metal4    either side of the spine centre
scan_in, scan_en, test_mode, rst_n            south  Metal2    west of clk, pitch 1.92 um
presetn, apb_*, scan_out                      south  Metal2    east of pclk, pitch 1.92 um
============================================  =====  ========  ==============================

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
