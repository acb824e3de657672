.. ============================================================================
.. closure.rst
.. Repair on the routed layout of dpll_array
.. ============================================================================

=======================================
dpll_array closure on the routed layout
=======================================

1 Why the routed layout is repaired again
==========================================

Timing repair in the clock-tree and global-route stages works on estimates.
Sign-off times the routed layout on the kit's extraction, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one and
the kit's via resistances, and judges slew, capacitance and fanout at the
slow, typical and fast corners. The first full pass (run R06) repaired the
routed layout on the flow's own extraction at nominal RC, which read
+0.11 ns where sign-off read -0.417 ns, and it had no electrical repair.

The ECO stage (``make eco``, ``flow/eco.tcl``) therefore times the routed
layout on the sign-off command's own extraction. Each of its sessions starts
from ``signoff run signoff/dpll_array.toml --only parasitics`` on the
database that it reads, and reads one SPEF a corner from there. Two rounds
run under the flow constraints, the second on the extraction of the first's
result, so that the nets that the first round changed are timed extracted
before the second; a round that finds nothing to repair leaves its input to
stand as its result. A third session repairs hold under the shift
constraints. A third round under the flow constraints then times the
extraction of the routes and antenna diodes that the second round and the
hold session drew: in R27 the second round's antenna repair put 21 diodes
on one net of the path that the round had just repaired, and that path
went from an estimated +0.04 ns to -0.29 ns on the extraction, with no
later round timing setup. A fifth session repairs slew and capacitance
only, with their margins, under the flow constraints. The stage ends with
a check on the extraction of the fifth session's result, after its antenna
repair and fill, and fails on any pin over its slew or capacitance limit
there.

Each round that changes the layout routes in a session of its own
(``flow/detail_route.tcl``, the same script as the route stage): the round
writes its incremental global route, and the routing sessions lift the
trunk pins without a ladder to Metal4 and route the trunks alone, repair
them, route the other nets, repair antennas around the fill, and place the
fill again (``manufacturability.rst`` section 3).

Each round writes a record on success: the ECO stage's key (its scripts,
the sign-off command's version and the Closure section of
``flow/config.mk``), the checksum of the database that it read, the
checksum of its constraints and its mode. When the stage runs again, a round
whose record matches is kept, so a stopped stage resumes at the round that
it was in; any other round removes its own results and runs again, and the
rounds after it run again since their input differs.

2 Steps
=======

The first session runs under the flow constraints (``constraints/dpll_array.sdc``,
scan enable free), at the slow and fast corners:

#. Clock leaves whose register or SRAM clock pins see more than
   ``ECO_CLOCK_SLEW`` (0.19 ns) at the slow corner are split
   (``flow/clock_split.tcl``, see ``clock_tree.rst``).
#. Every data input whose net reaches anything but a buffer, a hold delay
   cell or an antenna diode gets a buffer beside its pin. The scan inputs
   are the case: the stitching after placement joins some chains' first
   flop straight to its port.
#. ``repair_design`` with 10% slew and capacitance margins, since the
   typical corner, which sign-off also judges, is not loaded in the flow.
   The flow counts antenna diodes as loads and sign-off does not, so a net
   over the fanout limit of 8 only through its diodes is held from it;
   otherwise it splits the diodes off onto a net with no driver.
#. What ``repair_design`` leaves over a limit on the extracted nets (it
   buffers along the Steiner estimate, which lies under the routed wire)
   gets a buffer: beside the driver where the driver is over its
   capacitance or its own slew, beside the load where only the load's slew
   is over (long wires into SRAM pins). An SRAM output within
   ``ECO_CAP_MARGIN`` (10%) of its Liberty limit of 64 fF gets a buffer at
   the macro pin too: ``repair_design`` left such a pin alone in run R08,
   where the read-data net of engine 0's history RAM ran 200 um to its
   capture flop and grew from 63.6 to 64.9 fF through the coupling of a
   later round's reroute.
#. ``repair_timing`` for setup and hold, margins ``ECO_SETUP_MARGIN`` and
   ``ECO_HOLD_MARGIN`` (0.03 ns).
#. Detailed placement, with the trunk cells that the repair left alone
   locked, so that only new and resized cells move. In R26's first round
   the legalizer moved two clock-balance cells by under 4 um, and the four
   trunks on their pins were routed again beside the routed nets.
#. Every net whose connections changed (a pin added,
   removed or swapped, a cell resized or moved) loses its wires and is
   routed again by incremental global routing, then, in the routing
   session, by detailed routing with up to five rounds of antenna repair;
   then the fill. The incremental global router takes up only nets that it
   sees created, so each net that the repair made or changed is made again
   after it starts, with its pins, type and dont-touch. A changed net that
   only lost a pin and got it back kept its old guides: on the first round
   of R10d, 192 of 563 changed nets had a pin over 1 um outside them (a
   leaf copy of the clock split 470 um from its trunk's guides, across an
   SRAM), and the detailed router left shorts on the macro's Metal4 supply
   pins that 64 iterations did not clear. Made again, no net had a pin over
   20 um outside its guides. The trunk rule goes back on each trunk net
   after the global route, since with it the router's maze stage stopped on
   a trunk across an SRAM (GRT-0183); the detailed router reads the rule
   from the net. The routing session fails if any net with two or more
   pins is left without wires.
#. The routing sessions of a round are those of the route stage
   (``doc/manufacturability.rst`` section 3), with the trunk passes capped
   at four router iterations: beside routed nets a trunk pass keeps markers
   that only the other nets' pass can clear, and each stubborn-tile
   iteration of it took 9 minutes on 4 threads.
#. After the trunk repair, the router's checker runs over the whole block
   (``flow/trunk_reopen.tcl``). A marker whose sources are only trunks and
   obstructions cannot be cleared by the passes that follow, since the
   trunks are then fixed and the router no longer reports it, so every
   trunk in such a marker loses its wires and the trunk passes run again,
   up to six times; the round fails if any such marker is left. R26's
   final layout kept six shorts and two spacing markers between trunks of
   engines 0 and 1, made in its first round, where eight trunks were routed
   again beside the routed nets. The router's checker holds nets with a
   non-default rule to the layer's own spacing and does not see a trunk
   shape on another layer, so the same check also takes, with the measure
   of the manufacturability report's count (a) (``flow/trunk_spacing.py``,
   which calls ``scripts/mfg_report.py``), every trunk with a shape off
   Metal4 and Metal5 outside its cells, and every trunk closer than the
   trunk rule's double spacing to another trunk, a supply net, an
   obstruction or a reserved track, and reopens it in the same way. The
   spacing measure needs a wire on every trunk, so it runs only once the
   router's checker has found no trunk marker. R27's layout kept three
   pairs below double spacing, which only the manufacturability check of
   ``make own-final`` found; in R28's first round the checks found 10 trunk
   markers, 1, none with three trunks below double spacing, 1 new marker,
   and then nothing (``runs/r28_trunk_spacing.rst`` section 2).
#. An antenna round routes a trunk that a diode joined alone on Metal4 and
   Metal5, with the trunk passes, before the other nets
   (``doc/manufacturability.rst`` section 3). After the last antenna round
   the same check runs again, and now also routes again a signal net below
   the trunk rule's spacing to a trunk, beside the trunks' blockages; when
   it routes anything, the antenna rounds and the check run once more, up
   to three times, and the round fails if the last check still routed. The
   route stage ends with the same check. No session that routes comes
   after the last trunk check, so the final layout carries no trunk shape
   that the check has not measured. In R28 an antenna round of the first
   ECO round routed a trunk with the other nets and left 68 Metal2 and
   Metal3 shapes on it (``runs/r28_trunk_spacing.rst`` section 3). CI runs
   the reopen on planted trunks (``tests/trunk_spacing_negative.sh``) and
   the order of the sessions and the check with the router stood in for
   (``tests/trunk_gate.sh``), ``doc/manufacturability.rst`` section 5.

The hold session repairs hold only, under ``constraints/shift.sdc``. The
repair commands run without incremental global routing; the nets that they
change are timed from their placement until they are routed, with the wire
estimate scaled by ``ECO_WIRE_SCALE`` (1.3), since routed wire runs longer
than the Steiner estimate and sign-off's slow corner takes 1.12 times the
capacitance.

3 Limits of the method
======================

The nets that the repair changes are timed on placement estimates inside the
session, so the session's own closing figures are not sign-off figures; the
sign-off run on the final database is. A net that changes only by a
connection that the signature (instance, pin, master, place and orientation
of every pin, and the ports) does not see would keep stale wires; the
detailed router's open-net check would then report it. The guides of the
remade nets are not checked in the flow: the count above came from a
separate script on R10d's first round, and 8 changed nets there still had a
pin between 1 and 20 um outside their guides, which the detailed router
reaches off its guides.

A trunk pass in an antenna round routes a trunk beside routed nets, so it
can leave markers between trunks for the check after the antenna rounds to
reopen, at the cost of more trunk passes: in R29's route stage the check
found 2 such markers and routed 3 trunks again (``runs/r29_trunk_gate.rst``
section 2). The spacing measure
keeps only the nearest neighbour of each trunk shape, so a trunk whose
nearest neighbour is a signal net is reopened only as a signal pair, even
when a supply net or another trunk is also below double spacing from it.
Routing obstructions of the block other than the reserved tracks are not
measured (the block has none today). Each ECO round still routes again
the trunks whose pins lost their ladders. A trunk pin without a legal
ladder site can be reached only off Metal4 and Metal5, so the check would
reopen its trunk until the route fails; each trunk pass gives the count
of such pins in its log (FLW-0962). Antenna repair can also put enough diodes on a
net to undo a round's setup repair, which only the next timing round sees.

4 Results
=========

The rounds of runs R08, R12 and R14 are summarized below. The slack before a
round is sign-off's extraction of the database that the round starts from.
The final figures are those of the sign-off run on the final database, at
the slow corner for setup and the fast corner for hold.

=============================  =====================  =====================  =====================
Figure                         R08                    R12                    R14
=============================  =====================  =====================  =====================
Round 1, setup before          -0.97 ns               -0.45 ns               -0.44 ns
Round 1, nets routed again     1,125                  956                    393
Round 2, setup before          -0.09 ns               -0.22 ns               -0.40 ns
Round 2, nets routed again     86                     211                    152
Hold round                     1 endpoint repaired    4 endpoints, 23 nets   3 nets
Electrical round               \-                     18 nets                nothing to repair
Final setup, hold              +0.084, +0.029 ns      +0.022, +0.020 ns      +0.056, +0.026 ns
Pins over a Liberty limit      1                      0                      0
=============================  =====================  =====================  =====================

In R08 the first round split four clock leaves, and the SRAM output over its
capacitance limit then led to the buffer at the macro pin of section 2. In
R12 the first round split four leaves and buffered 18 SRAM outputs. In R14,
after the clock-tree changes of ``clock_tree.rst`` section 2.1, no round
split a leaf, and the first round buffered four scan inputs and one SRAM
output. R14's second round started from -0.40 ns on few endpoints (TNS
-0.57 ns, against -5.96 ns before the first).

5 Functional ECO of release 1.1
===============================

Release 1.1 adds the lock-loss status of ``doc/interface.rst`` section 3.7
to the released layout of 1.0 as a functional ECO (``make eco-layout``,
``flow/eco.mk``). The ECO works on release 1.0's ``6_final.odb``, which the
block's flow built from the RTL of release 1.0. Release 1.0.1 changed that
RTL, so the ECO's scripts are kept outside the build and CI, and they run at
commit 2064e8b, where ``make signoff`` rebuilds release 1.0 first and then
the ECO. Its steps are listed below.

#. ``make eco-sources`` applies the patches in ``eco/`` to a copy of the RTL
   and the testbench under ``build/eco/src``.
#. The block's own synthesis script resynthesizes the patched RTL as the
   flow variant ``eco``. Its netlist is the one that sign-off's equiv
   compares the ECO layout with.
#. ``scripts/eco_patch.py`` compares every register, output and macro pin
   of the released netlist with the resynthesized one. Random simulation
   proposes the nets that the two netlists share, and each is used as a cut
   point only after Yosys has proved it equal. A sink whose function
   changed, or that is new, gets the gates of its resynthesized cone down
   to the proved cut points, and released gates left without a load are
   removed. Registers keep their names.
#. ``flow/eco_apply.py`` edits the released database. New gates start at
   the mean of their connections and move into the optimal region of their
   nets (on each axis the median of the edges of each net's box without
   the gate), then go to the nearest 20 um bin whose cell area stays under
   55% with them. New flops are scan flops: each takes the nearest
   scan-enable net with room, and is cut into the nearest scan link
   between two ``clk`` flops that does not leave a synchronizer's first
   stage. Each new flop joins a leaf of its engine below the same clock
   gate as in the resynthesized netlist (all of this change's flops are
   ungated), and is placed first, in an exact free gap of the rows (a site
   clear on each side, off the macros' halo and the blockages): of the 12
   gaps nearest its logic and the leaves of its kind with room within
   400 um of each, it takes the pair of least distance from its logic plus
   growth of the leaf's pins' box, among those whose box stays within
   400 um. So the leaf's wire stays short and no trunk changes. Only a flop
   without such a leaf gets a copy of a leaf buffer on a branch with room.
   The gates then take their optimal regions again, with the flops in
   place. A net over the fanout limit of 8 hands groups of the patch's
   loads to buffers.
#. ``flow/eco_place.tcl`` legalizes the new cells with every released cell
   locked, under the placement padding, and routes the changed nets with
   the incremental global router, in ten congestion rounds. The released
   database keeps the route stage's layer adjustments, which the
   incremental router would take off the tracks that the released wires
   leave free, counting those wires twice; the ECO's global routes (here
   and in the repair rounds) run with the adjustments at zero, and the
   database's values are put back after them (``eco_set_capacities`` in
   ``flow/eco_nets.tcl``). Every global route of the ECO (here, in the
   repair rounds and in a rip-up) also runs with the detailed router's own
   blockages in place, the trunk guards of ``flow/trunk_guard.py`` and the
   Metal5 blockages of ``flow/macro_guard.py`` (step 7), written for the
   database that it starts from (``eco_guards_begin``). Without them the
   global router gave nets tracks that the detailed router then found
   blocked: in R22's second repair round the detailed router spent 42 of
   its route's 63 minutes on three violations where a round net crossed a
   Metal4 clock trunk's guard at the engine 0 history SRAM's corner, and the same
   round with the blockages in its global route (trial R23g,
   ``runs/r23_eco_route_time.rst``) was routed in 7 minutes.
#. A repair round before the route (``flow/eco_repair.tcl`` with
   ``ECO_PREROUTE``, the round of step 8 on the placed patch) times every
   net that the patch left as it was on release 1.0's own extraction
   (``signoff run signoff/dpll_array.toml --only parasitics`` on the
   released database) and each of the patch's nets on its placement
   estimate at the scale 1.3, which is what the extraction gave the ECO's
   nets in every round of R22. In R22, without it, the first round on the
   routed patch found -4.16 ns, added 69 cells and took 63 of the layout's
   259 minutes with its route and antenna rounds; on R22's placement the
   round before the route found -5.67 ns and left -0.14 ns with 104 cells,
   so the patch is routed once with most of its repair in it. Its cells
   join the list of the later rounds' ECO cells.
#. The route stage's own sessions (``flow/detail_route.tcl``) route the
   trunks with their ladders, the other nets beside the fixed trunks, the
   antenna rounds and the fill. ``scripts/route_violations.py`` then reads
   the detailed router's report, since its passes end without failing
   when violations are left. Up to two times, the nets that a violation
   names lose their wires, are global-routed again with every other wire
   in place (``flow/eco_route_fix.tcl``), and are routed again; a
   violation left after that, or one on a clock or special net, fails the
   stage. Every route of the ECO, the repair rounds' included, ends so.
   Only the patch's route runs the trunks' two sessions: a repair round or
   a rip-up changes no net of the clock tree, so its route starts at the
   other nets, beside the trunks that the patch's route left FIXED.
   The other nets of every ECO route are routed beside blockages on each
   free Metal5 track over each SRAM, within the macro's outline
   (``flow/macro_guard.py``). Metal4 is blocked over the macros, and the
   reserved Metal5 tracks split Metal5 into strips that only Metal4
   enters, so a track over a macro is reached only beyond the macro's
   ends. The detailed router did not keep to that: every violation that
   it left in runs R18 to R21 was a net that climbed from Metal4 below the
   engine 0 history SRAM's lower edge and crossed the reserved track there
   in Metal5's wrong direction, and in R21 one stayed through two rip-ups.
   The blockages keep clear of every Metal5 shape already drawn by the
   layer's spacing (0.60 um beside a shape 10 um wide or more), so no
   released wire moves for them, and they are removed before the database
   is written. The ECO's antenna rounds run ``flow/eco_antenna.tcl``, the
   antenna round of ``flow/detail_route.tcl`` with the blockages in place
   from before ``repair_antennas``, whose incremental global route of the
   nets with new diodes then sees them too; the route stage of release 1.0
   keeps its own script.
#. Repair rounds of the ECO's own (``flow/eco_repair.tcl``), each timed on
   the sign-off command's extraction of the database that it starts from:
   three rounds of slew, capacitance, setup and hold under the flow
   constraints, then hold in shift mode, then a check that fails on any pin
   over its slew or capacitance limit. On a routed layout the resizer would
   estimate the nets that it changes from the detailed route through the
   global router's route map, which a session that reads the extraction
   does not have (the second round of run R18d stopped on a segfault
   there); the rounds keep the placement estimate for those nets. Only the ECO's nets (those that the
   patch changed, and every net with a pin on an ECO cell) may change;
   every other net, the clock tree's included, is dont-touch, so no leaf is
   split. A released cell that only drives an ECO net is dont-touch and is
   buffered, never resized. A released load of an ECO net has to stay free
   (the resizer cannot buffer a net in front of a dont-touch load), and
   goes back to its released size after the repair. That swap leaves the
   nets at the cell with no wire, so every net whose pins are still those
   that the extraction saw then takes its extracted wire again and every
   other net its placement estimate, in one merged SPEF for each corner
   (``scripts/spef_merge.py``; a ``read_spef`` drops the parasitics of each
   net that its file lacks). A pin that then breaks its limit gets a
   buffer, and a second setup pass may only buffer and split loads on the
   ECO's nets, to win back what the released sizes gave up; a released
   cell that it still sizes up goes back once more, and a pin over its
   limit then gets its buffer. Pin swapping, cloning and buffer removal
   are off in every pass. Hold is repaired to 0.01 ns, under the
   release's own +0.026 ns, so that released endpoints that meet their
   checks are left alone. What the resizer leaves over a limit on the
   extracted wire gets a buffer beside its driver or load. Every released
   cell is locked around detailed placement, and the changed nets are
   routed again with the route stage's sessions. A round without a miss,
   or whose repair changed no net, writes nothing.
#. The flow's finish writes the final database and GDS.

The sign-off configuration of the ECO, ``signoff/dpll_array_eco.toml``,
keeps the ports, pins, their order, the outline, the placement and the clock
tree of 1.0 frozen. Its exceptions, the removed and the added cells, are
generated into ``signoff/dpll_array_eco.frozen.toml`` by
``scripts/eco_frozen.py`` from the lists that ``flow/eco_apply.py`` writes,
and the ECO stage fails when the committed file no longer matches them.

The first complete trial of this ECO (run R16, ``runs/r16_eco_trials.rst``)
left the released layout frozen and the function equivalent, but missed
setup by 12.457 ns and slew on the patch's own long nets. With the flop
rule and the repair rounds above, run R17 (``runs/r17_eco_repair.rst``)
came to -2.691 ns, 7 pins over their slew or capacitance limit and 3 new
flops' clock pins over 150 ps: its incremental global routes had counted
the released wires twice, through the layer adjustments kept in the
released database, and sent ECO nets round the engine registers. Routed on
the free tracks as they are, with the gates in their optimal regions and
the flops in exact gaps, run R18d (``runs/r18_eco_capacity.rst``) met the
electrical limits and clock-pin slew and came to -0.423 ns; its second
repair round stopped on a crash of the resizer, and one Metal5 short at an
SRAM's edge failed routing and LVS. The runs of ``runs/r19_eco_route_parasitics.rst``
found the three causes: the route stage goes on past the router's
violations, all of which lay on the reserved Metal5 track at the engine 0
history SRAM's lower edge; the resizer's estimate on a routed layout needs
a route map that a session on the extraction lacks; and the swap that puts
released cells back to their size left the nets at those cells with no
wire, so that the rounds saw paths met that the extraction found 0.42 ns
short. With the route check, the placement estimate and the merged SPEF of
step 8, one round on trial R19x's layout (R19y) passed sign-off's setup
(+0.030 ns), hold, routing and LVS. R21, the same scripts from the released
database, failed its first round's route check: a short at that SRAM's
edge stayed through two rip-ups. With the blockages of step 7, R22
(``runs/r22_eco_macro_guard.rst``), built by ``make eco-layout`` from the
released database, routed the patch and both of its repair rounds with no
router violation and no rip-up, and its sign-off failed only the record
(setup +0.028 ns, hold +0.022 ns, routing, LVS, DRC and the frozen layout
clean).
