Power grid
==========

The grid of ``dpll_array`` is built by ``flow/pdn.tcl``. It consists of
Metal1 rails along the rows, horizontal Metal5 straps, vertical TopMetal1
straps and a Metal5 grid over each SRAM. The block's supply pins VDD and VSS
are the TopMetal1 straps, and nothing is drawn above TopMetal1. The chip
joins the pins from TopMetal2.

1 Structure
-----------

The layers of the grid are listed below.

========== ========== ======== ============== =================================
Layer      Direction  Width    Pitch          Use
========== ========== ======== ============== =================================
Metal1     horizontal 0.44 um  3.78 um        rails on every row edge
Metal4     vertical   0.77 um  at each stack  jog of a rail stack, inside the
                                              TopMetal1 strap, 1.13 um long at
                                              most
Metal5     horizontal 1.00 um  60.48 um a net core straps, one pair
Metal5     horizontal 1.00 um  20.16 um a net SRAM grids, over each macro
TopMetal1  vertical   2.20 um  75.60 um a net pairs (VDD, VSS) 5.0 um apart,
                                              die edge to die edge, pins
========== ========== ======== ============== =================================

There is no Metal4 strap and no TopMetal2 shape. Because nothing is drawn on
TopMetal2, the kit's TM2.bR rule (5 um between TopMetal2 lines wider than
5 um that run side by side for more than 50 um) is met by the block as it
stands, and it binds the chip's own TopMetal2 straps over the block.

The TopMetal1 pairs are centred on the core. With 27 pairs on a core
2,019.84 um wide, the outer pairs lie 27.1 um inside the core edges, less than
half a pitch, so that no rail end is farther from a strap of its own net than
an interior rail point is.

2 Metal5 and the reserved tracks
--------------------------------

One Metal5 track in four is reserved for the chip (see the manufacturability
rules). Between two reserved tracks lie three free tracks, called a group
here, whose middle track is 0.84 um from both. The Metal5 spacing for a wire
0.39 um or wider over a parallel run of 1 um or more is 0.24 um, and the
reserved track is taken to hold a 0.20 um wire, so the widest strap that fits
a group is

  1.68 um - 0.20 um - 2 x 0.24 um = 1.00 um.

Every Metal5 supply shape is therefore centred on a group's middle track: the
straps are exactly 1.00 um wide, and every stack pad (0.77 x 0.62 um) keeps
0.43 um to the reserved wires. The groups are found from the block's Metal5
track grid in the database at run time.

3 Rail stacks
-------------

A rail reaches TopMetal1 through a stack at each crossing with a TopMetal1
strap of its net. Rows are 3.78 um high, nine Metal5 tracks, so the rails
cycle through the four track positions of a group: one rail in four lies on a
middle track, one on a reserved track and two beside one. A straight stack
would put its Metal5 pad on or next to a reserved track at three rails in
four. Each stack is made of:

- Via1, Via2 and Via3, two cuts each at 0.48 um, on the rail;
- a Metal4 jog inside the TopMetal1 strap's footprint, from the rail to the
  nearest group middle whose pad is clear of the other net's Metal5
  (0.42 um for a rail beside a reserved track, 0.84 um for a rail on one);
- Via4 (two cuts) and one TopVia1 cut on the group middle.

pdngen builds the rails, straps and SRAM grids, and ``pdn_add_rail_stacks``
adds the stacks as special wires of VDD and VSS, found by query on the
database. The core Metal5 straps lie on groups where a rail of their own net
lands, and the rail pattern repeats every four rows (nine groups), so a stack
never meets a strap of the other net. On the test floorplan below, 6,956
stacks were built, 5,217 of them with a jog.

4 SRAM grids
------------

The supply pins of each SRAM (VDD!, VDDARRAY!, VSS!) are upright Metal4
strips 2.81 um wide. VDD! covers the lowest 38.8 um of the macro and VDDARRAY!
the top 73.3 um, VSS! the full height. A macro grid of Metal5 straps, one
strap a net every 20.16 um, crosses every strip, and Via4 arrays join them.
With that pitch at least one VDD strap always lies inside the 38.8 um VDD!
region, and three inside the VDDARRAY! region. The SRAM straps follow the
core's group pattern, so a core strap that runs over a macro meets a strap of
its own net. The core rails and stacks keep a 2 um halo from each macro.

5 Static IR drop
----------------

The specification limits the static drop to 3% a rail for the chip. The drops
of the block and of the chip add, so the block takes half, 1.5% (18 mV at
1.2 V), and leaves half for the chip's grid down to the block's pins.

The design current is set from the following estimates.

====================================== ============ ==========================
Load                                   Power        Basis
====================================== ============ ==========================
logic, clock tree, 32,000 cells        80 mW        7,500 flops at 22 fJ a
                                                    clock cycle, plus logic,
                                                    wires and margin
each 256x64 SRAM                       8.4 mW       72.6 pJ an access at
                                                    115 MHz, every cycle
each 512x32 SRAM                       8.4 mW       taken as the 256x64
total                                  147 mW       122 mA at 1.2 V
====================================== ============ ==========================

Over the 2.03 mm2 of core outside the macros, the logic draws
J = 66.7 mA / 2.03 mm2 = 3.3e-8 A/um2.

Rails. A rail carries the current of one row height, j = J x 3.78 um =
1.24e-7 A/um. Its resistance is 0.135 ohm/sq / 0.44 um = 0.31 ohm/um. Between
two stacks of its net, 75.6 um apart, the drop is j r L^2 / 8 = 0.03 mV, and a
stack carries j L = 9.4 uA.

TopMetal1. In the worst case the chip joins each TopMetal1 pin only at the
block's north and south edges. A strap collects the current of 75.6 um of
core width over the core height H = 1,341.9 um, with 0.021 ohm/sq / 2.2 um =
9.5e-3 ohm/um, and drops J x 75.6 um x r x H^2 / 8 = 5.4 mV (0.45%) at its
middle. A chip grid on TopMetal2 at any pitch up to the block height only
lowers this.

Measured. ``analyze_power_grid`` on the test floorplan, with the assumed
power given to 1,239 load cells spread over the logic area and to the eight
SRAMs, fed over the TopMetal1 pins (signoff's default), read:

========= ============ ========== =========================================
Net       Worst drop   Percent    Place
========= ============ ========== =========================================
VDD       8.2 mV       0.68%      row ends west of the band-0 state RAM
VSS       6.6 mV       0.55%      north-west corner, beside a state RAM
========= ============ ========== =========================================

These are estimates from assumed loads, and they do not include the chip's
own share. Both are within the block's 1.5%.

6 Current density
-----------------

The DC limits are the technology LEF's DCCURRENTDENSITY AVERAGE values. Each
is given below with the grid's shape and the worst current of the measured
case (section 5), as read by ``scripts/grid_current.py`` with the database.

=========== ============== =============== ============ =========
Layer       LEF limit      Grid shape      Worst        Of limit
=========== ============== =============== ============ =========
Metal1      1 mA/um        0.44 um rail    0.11 mA      24%
Via1..Via3  0.4 mA a cut   two cuts        0.13 mA      33%
Metal4      2 mA/um        0.77 um jog     0.60 mA      11%
Via4        0.4 mA a cut   SRAM arrays     0.38 mA      94%
Metal5      2 mA/um        1.00 um strap   0.36 mA      18%
TopVia1     1.4 mA a cut   one cut         0.73 mA      52%
TopMetal1   15 mA/um       2.20 um strap   1.7 mA       5%
=========== ============== =============== ============ =========

The Via4 and Via1..Via3 figures count one cut a via wherever the lookup
does not match a via of the database, so they overstate the load of the SRAM
arrays and of the two-cut stacks. The TopMetal1 figure is the worst case of
section 5, since the measured case feeds every strap along its length.

7 Checks
--------

``scripts/check_grid.py`` reads a database and fails unless supply shapes lie
only on Metal1 rails, Metal5 and TopMetal1 straps, Metal2 and Metal3 stack
pads, and Metal4 jogs inside TopMetal1 footprints or via pads on SRAM pins; no
Metal5 shape is wider than 1.00 um; no supply shape lies on a reserved track
or within its spacing; every SRAM supply pin strip has a Via4 of its net; and
the supply pins are on TopMetal1 only. ``scripts/grid_current.py`` holds
signoff's ``ir/NET.current.csv`` to the limits of section 6, and fails on a
segment over its limit or on a file that is missing or cannot be read.
``tests/mfg_negative.sh`` shows both failing on planted faults.

The test floorplan was 2,040 x 1,365.84 um with a core of 2,019.84 x
1,341.90 um and the eight SRAMs placed as in the floorplan plan, with tracks
as the flow makes them. The grid check passed on it, and the router's checker
found no violation in a 220 x 260 um window over the spine, two SRAM corners
and their grids. A full-die DRC of the grid has not been run.
