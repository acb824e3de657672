Manufacturability rules
=======================

Three product-wide rules tighten the kit's own: clock trunks route on Metal4
and Metal5 at double spacing, cells with four or more signal pins keep one
site clear on each side, and one Metal5 track in four stays clear across the
block for the chip's router. ``flow/mfg/mfg_rules.py`` derives them from the
technology LEF and the cell LEF that the flow reads and writes
``mfg_rules.tcl``, which the flow sources. ``scripts/mfg_report.py`` counts
the breaks on a database.

1 Procedures
------------

The generated file defines the procedures below. Hooks source it inside a
procedure, so its settings are kept in global variables.

=============================== ============================================
Procedure                       Called
=============================== ============================================
mfg_reserve_metal5_tracks       floorplan, after the tracks are made and
                                before the power grid
mfg_apply_placement_padding     before every legalization (global and
                                detailed placement, clock tree, repair,
                                global route), since padding is not stored
                                in the database
mfg_assign_clock_trunk_rules    after the clock tree is built
mfg_set_trunk_routing_layers    before global routing, in every session
                                that routes
=============================== ============================================

2 Placement padding
-------------------

A signal pin is any pin whose USE is not POWER or GROUND and whose DIRECTION
is INPUT, OUTPUT or INOUT. Of the 77 masters of class CORE in the cell LEF,
39 have four or more and are padded by one CoreSite (0.48 um) on each side:
every flip-flop, scan flop and latch, both muxes, the clock gate
``sg13g2_slgcp_1``, and the three- and four-input gates. Fill and decap
cells (CORE SPACER) may stand in the padding.

3 Clock trunks
--------------

A trunk is a clock net whose every load passes the clock on, that is a
buffer, inverter or clock gate that drives another clock net. A net that
reaches a register or SRAM clock pin is a leaf and routes normally. The
procedure finds the clock nets with the timer (``sta::find_all_clk_nets``) and
applies the rule below to each trunk.

========== ============== ============== ===================================
Layer      LEF spacing    Trunk spacing  Trunk width
========== ============== ============== ===================================
Metal4     0.21 um        0.42 um        0.20 um (LEF width)
Metal5     0.21 um        0.42 um        0.20 um (LEF width)
others     LEF            LEF            LEF
========== ============== ============== ===================================

The rule is the non-default rule ``MFG_CLOCK_TRUNK``. The layers are set by
``set_routing_layers -clock Metal4-Metal5``, which the global router applies
to every clock net that has no register clock pin. Its guides for such a net
are then on Metal4 and Metal5, with lower layers only in the gcells of the
pins. The clock gate's clock input is no register clock pin in the Liberty
view, so the router and the rule agree on which nets are trunks. The clk and
pclk pins are on Metal4, so a root net starts on a trunk layer.

The kit's cells have their pins on Metal1, and the detailed router leaves a
Metal1 pin by Metal2 and Metal3 wherever its guides allow, which on a trunk
is the whole gcell of each pin (7.2 um) and, for pins in neighbouring
gcells, the whole way between them. Every trunk pin therefore gets a via
ladder for detailed routing (``flow/trunk_ladder.tcl``):

#. A ladder site is a crossing of a Metal2/Metal4 track (x a multiple of
   0.48 um) and a Metal3 track (y a multiple of 0.42 um) where a Via1 lands
   on the pin with its Metal1 pad inside the pin, or at least 0.18 um from
   every other Metal1 shape of the cell. A Via1 up to one track beside a pin
   rectangle is joined to it by a Metal1 bridge as tall as its pad. Via2
   and Via3 stand over the Via1 or up to three tracks from it along Metal2.
   The patches must fit inside the cell: 0.20 x 0.76 um on Metal2 and
   Metal4 up and on Metal3 across (0.152 um2, over the 0.144 um2 minimum
   area), each centred on its vias or slid to one end of their pads, with
   Metal2 reaching both vias, 0.105 um inside the outline on Metal2 and
   Metal3 and 0.21 um on Metal4, so that ladders of abutting cells keep the
   spacing and the trunk spacing. The rows and sites are multiples of both
   pitches, so a site in master coordinates lies on the tracks in every
   orientation. Of the sites that keep 0.21 um (Metal2, Metal3) and 0.42 um
   (Metal4) from the power grid and from the cell's other ladder, the
   straight stack nearest the pin's centre is taken first.
#. Before the detailed router, each trunk cell is swapped to a copy of its
   master in which each trunk pin is a Metal4 rectangle at its site, its
   Metal1 shapes and the Metal2 and Metal3 patches are obstructions, and the
   Metal4 tracks beside the pin are obstructed 0.15 um past its ends. The
   copies are read as a LEF library with a Liberty copy of the original
   cell at each corner, since the timer compares the cells of a swap. Every
   trunk whose pins all have a ladder loses its Metal1 to Metal3 guides to
   Metal4.
#. After the router, every cell goes back to its own master and each
   ladder is written into its net's wire: the bridge, Via1, the Metal2 run
   to the stack, Via2 and Via3, with the three patches. A later session
   finds a pin's ladder in the wire (its Via1 and Via3 at one of its sites)
   and leaves that pin alone, so only new and rerouted trunk pins are
   lifted again.

#. The router leaves its guides where a path there is cheaper, so the
   trunks are routed first and alone (``ladder_route``): every other net's
   guides are held back and the signal layers are set to Metal4 and Metal5
   for that pass. The ladders are then written, the guides restored, and
   the router routes the other nets with the trunks in place. In the route
   stage the trunks are checked again in a session of their own and then
   held FIXED, so that the later passes do not rip them up. Each ladder
   joins the router's Metal4 wire by wire drawn to the wire's own end
   points, since the router's connectivity check does not read patches.
#. The router keeps a trunk's double spacing while it routes the trunk,
   not while it routes another net beside a trunk that is already there.
   So, in the route stage, the passes that route the other nets (and the
   antenna rounds) read routing blockages beside the fixed trunks
   (``flow/trunk_guard.py``): for every Metal4 and Metal5 shape of every
   trunk, a frame 0.02 um wide one minimum spacing outside the shape, cut
   back wherever it would come within a minimum spacing of any trunk shape
   or touch a supply shape or a port pin. Another net then keeps a minimum
   spacing from the frame, so twice the layer's spacing from the trunk.
   The blockages are removed before the database is written, so they are
   in no later stage and not in the GDS.
#. An antenna round repairs in a session of its own. A trunk that a diode
   joined has a pin without a ladder, so it loses its wire there, and the
   trunk passes route it again alone on Metal4 and Metal5, check it and
   fix it, and the blockages are written again, before the pass of the
   other nets routes the diodes' wires. Routed with the other nets, such a
   trunk took their layers (run R28: 68 Metal2 and Metal3 shapes of one
   trunk).
#. After the last antenna round every detailed route, the route stage's
   and each ECO round's, runs the trunk check of ``doc/closure.rst``
   section 2 (``trunk-reopen`` in ``flow/flow.mk``), with signal nets
   below the trunk spacing to a trunk routed again as well. When the check
   routes anything again, the antenna rounds and the check run once more,
   up to three times, and the route fails if the last check still routed,
   so no session that routes comes after the last trunk check.

The layout therefore holds only the kit's cells, and a trunk's shapes below
Metal4 are the ladders inside the outlines of its cells. A pin without a
legal site keeps its Metal1 access and is listed in the route log; on the
global route of run R11, three output pins of ``sg13g2_dlygate4sd1_1``
under a rail's via array had none until the bridge and the staggered stack
were added.

A Metal5 trunk may use only the middle track of a group, the three free
tracks between two reserved ones. A 0.20 um trunk on the middle track keeps
0.84 - 0.20 = 0.64 um to a wire that the chip later routes on either
reserved track, while the track beside a reserved one keeps only 0.22 um,
below the trunk spacing. The report therefore measures trunk spacing with
every reserved track taken to hold a 0.20 um wire, which allows exactly the
middle tracks.

4 Reserved tracks
-----------------

The reservation is defined on the Metal5 track grid that the database holds,
read at run time (``findTrackGrid``, ``getGridY``). The flow makes the Metal5
tracks at the technology LEF's 0.42 um pitch, and track index 0 is the first
track of that grid. Every track whose index is a multiple of four is reserved,
so the period is 1.68 um and each group has three free tracks. Each reserved
track is covered by a routing obstruction 0.20 um wide across the whole die
width. On a grid made with a y offset of 0, the first track, and so the first
reserved track, is at y = 0.42 um, and the reserved tracks are at
y = 0.42 + 1.68 k um. The integration notes give the values of the final
database, which the report prints.

5 Report
--------

``scripts/mfg_report.py`` reads the final database and prints three counts,
each of which must be zero. It exits with status 1 when a count is not zero
and when a section cannot be computed (no clock nets marked, a trunk without
wires, no Metal5 track grid, unplaced cells).

===== ===================================================================
Count Definition
===== ===================================================================
(a)   Trunk shapes on a layer other than Metal4 and Metal5, and trunk shapes
      on Metal4 or Metal5 closer than 0.42 um to any shape of another net,
      to a pin or obstruction of an instance or of the block, or to a
      0.20 um wire on any reserved track. Shapes of a trunk that lie inside
      the outline of a cell it connects to are pin access and are allowed.
(b)   Cells with four or more signal pins whose left or right neighbour in
      the row, fill and decap cells aside, is closer than one site.
(c)   Metal5 shapes of any net, signal or supply, wire, via or pin, that
      overlap the 0.20 um band of a reserved track, apart from pin access
      inside a clock cell. A reserved track without its obstruction also
      counts.
===== ===================================================================

The report reads the wire paths of each net, which leave out the patch
rectangles of a wire (the router's minimum-area patches and the ladder
patches). A trunk's patch outside its cells would therefore not be counted.
The ladder patches lie inside the cells by construction; the router's own
patches on a trunk were not checked.

``tests/mfg_negative.sh DATABASE`` plants a signal wire on a reserved track
and a buffer abutting a padded cell in copies of a database, and shows the
report failing on each (c = 1, b = 1).

``tests/trunk_spacing_negative.sh DATABASE`` tests the trunk check's
spacing and layer reopen (``flow/trunk_spacing.py``) on copies of the
clock tree database. The trunks have no wires at that stage, so each one
is given a 1 um Metal4 stub clear of every other shape. One copy also
holds two trunks 0.33 um apart on Metal4, a trunk 0.33 um from a signal
wire, one 0.33 um from a Metal4 pad of the supply grid, one 0.33 um from a
reserved Metal5 track and one whose only wire is a 1 um Metal2 stub
outside its cells. Such a gap is above the layer spacing and below the
trunk spacing, and the router's checker reports neither the gap nor the
Metal2 trunk. The reopen must list the five trunks of the trunk pair, the
supply pad, the reserved track and the Metal2 stub, and remove their
wires, while the trunk beside the signal wire keeps its wire. Given a
signal list, as after the antenna rounds, it must also list the signal
net and remove its wire. On the copy with stubs alone it must list no
trunk and leave the database unwritten. A missing marker list and a trunk
to reopen without guides must each stop it with status 1. An obstruction
of an instance takes the same branch as a reserved track and has no plant
of its own. CI runs the test on its clock tree database.

``tests/trunk_gate.sh DATABASE`` runs the detailed route of an ECO round
(``eco-route`` in ``flow/flow.mk``, the recipe of the route stage with the
trunk check after the trunk repair) on a copy of the clock tree database
with the stubs above, with ``tests/trunk_gate_stub.py`` standing in for
the router's sessions and ``flow/trunk_spacing.py`` as it is. The stub's
first antenna round draws one trunk again as a Metal2 stub outside its
cells, as a session that routes a trunk with the other nets did in R28.
The route must end with exit 0 and no trunk shape off Metal4 and Metal5 or
below double spacing, with a trunk check after its last session that
routes, and the Metal2 trunk found and routed again by the trunk passes.
A second run, whose trunk passes draw every trunk they route on Metal2,
must fail before the fill. The flow of commit 36b9e76, which had no trunk
check after its antenna rounds, fails the first run's checks. The router
itself does not run in this test, so it shows the order of the sessions
and the check, not that the trunk passes route a trunk on Metal4 and
Metal5.

6 Test results
--------------

On the test floorplan (eight SRAMs, a clock tree of three trunk nets and two
leaves, routed with the procedures above), the report read a = 2, b = 0,
c = 0. The two shapes of (a) are Metal3 wires of a trunk whose three buffers
sit side by side in one gcell: the global router leaves such a net to the
detailed router, which routes it on Metal3 inside the pin gcell. On the real
tree, trunk buffers are tens of micrometres apart and their nets reach the
trunk layers, but a trunk whose pins share a gcell can still break (a). This
is open: it needs either buffers placed apart or the lower-layer guides of
trunk nets cut back to the cells after global routing.

On the routed block (run R06) the report read a = 5,302, b = 0, c = 0. The
5,302 trunk shapes off Metal4 and Metal5 belong to 1,702 of the 2,297 trunk
nets and hold 14,208 um of the 113,800 um of trunk wire. Many are the short
nets between the balance and SRAM alignment buffers, which sit a few
micrometres apart; others run over 100 um on Metal2 or Metal3. A global
route of the tree database alone put the trunks on Metal4 and Metal5 with
only their pin access on Metal2, so the wire leaves those layers later, in
detailed routing or in the incremental reroutes after repair.

On run R08 the report read a = 5,437, b = 0, c = 0. Of the 5,437 shapes,
3,418 are Metal2 and Metal3 wire and 2,019 the Metal2 and Metal3 pads of
Via2 and Via3 cuts that stand outside the clock cell at the end of such
wire: the detailed router leaves a cell's Metal1 pin by a jog on Metal2 or
Metal3 (median shape 1.5 um, 90% under 6 um) before it climbs to Metal4.
Half of the nets with such shapes span under 17 um, tree buffers placed
side by side. A probe that rerouted every trunk net alone, with the routing
layers set to Metal4 and Metal5 and via access to Metal4, stood at 12,114,
6,300 and 5,870 router violations after three iterations and was stopped.
The count stays open.

The ladders of section 3 were tried on the global routes of R08 and of the
trial run R11 (``runs/r10_trunk_ladders.rst``). The counts on each routed
layout are listed below.

=======================================================  =========  =======
Route                                                    Off        Spacing
=======================================================  =========  =======
R08, no ladders (final layout)                           5,437      0
Ladders, lifted guides, one pass (R10b, R08's route)     1,260      294
Ladders, one pass, delay-cell balance (R11)              750        207
Trunks alone, before the other nets (R10c, R11's route)  0          26
Trunks alone, then the other nets (R10d)                 206        0
Trunks alone, repaired, then the other nets (R10e)       122        0
R10d after three antenna rounds and the fill             138        0
Trunk wires then held FIXED (R10f)                       0          122
FIXED trunks, blockages beside them (R12b)               0          0
=======================================================  =========  =======

Without the FIXED trunks, the shapes left are trunks that the router ripped
up in a later pass, beside the other nets or an antenna diode, and routed
again from the cells' Metal1 pins. With them, no trunk leaves Metal4 and
Metal5, but other nets end 0.22 to 0.36 um from 46 trunks: the router keeps
the trunk spacing while it routes a trunk, not while it routes another net
beside a fixed one.

The blockages of section 3 were tried on the trunk-repaired database of the
route stage of an early start of run R12 (commit 8fd7478, stopped later for
the ECO fault of ``doc/closure.rst``), in a route pass of its own on 3
threads (R12b, ``runs/r12_signoff.rst``): 157,410 blockages from 30,765
trunk shapes of 1,379 trunks; the router went from 23,071 violations to 0
in seven iterations (the same pass without them: 23,430 to 0 in seven), and
the report read a = 0 (0 off Metal4 and Metal5, 0 below double spacing),
b = 0, c = 0 on its result, before the antenna rounds. In run R12 the route
stage's own layout read a = 3, b = 8, and the final layout a = 124 (99 off
Metal4 and Metal5, 25 below double spacing), b = 1: R12's ECO rounds
rerouted the trunks that the repair changed with every layer, beside
routed nets, and the other nets without the blockages. Since c11ed69 every
ECO round holds the trunks fixed after its trunk passes and routes the
other nets beside the blockages (one such round converged to 0 router
violations, R12c), and since 51cf9ac the antenna rounds legalize their
diodes again under the padding, with every other cell locked
(``runs/r12_signoff.rst``).

Run R14 (commit e2a41c5) is the first complete run with those changes. Its
global route repairs no antennas, so the trunk passes run before any diode
is placed, and the detailed route's antenna rounds (158, 6 and 0
violations) routed no trunk again. The report read a = 0, b = 0, c = 0 on
the route stage's layout and again on the final layout after the four ECO
rounds, over 1,487 trunk nets (``runs/r14_signoff.rst``).

