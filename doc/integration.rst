.. ============================================================================
.. integration.rst
.. Notes for integrating dpll_array into the chip
.. ============================================================================

============================
dpll_array integration notes
============================

1 Block
=======

``dpll_array`` is a flat hard block with ``ENGINES`` = 3. The die is
1,995.84 x 1,330.56 um with its origin at (0, 0), and the core is inset by
28.32 um east and west and 18.90 um north and south. Ports and registers are
given in the interface specification (``doc/interface.rst``) and the pin
sides in the floorplan document (``doc/floorplan.rst``).

2 Clocks and resets
===================

The clocks and their budgets are listed below. Every input is budgeted for a
driver of the strength of ``sg13g2_buf_2`` and every output for a 20 fF load.

==========  ===========  ========================================================
Clock       Period       Ports timed against it (input, output delay from outside)
==========  ===========  ========================================================
clk         8.695 ns     ing_* 3.9 ns; egr_* 3.5 ns; lock_vector, irq 4.8 ns
pclk        20.0 ns      apb_* 10 ns in and out
clk, pclk   40.0 ns      scan_* 10 ns in and out, in shift mode, both clocks in phase
==========  ===========  ========================================================

``clk`` and ``pclk`` are asynchronous in functional mode. ``rst_n`` and
``presetn`` are asynchronous, active low, with a minimum length of 40 ns.
``test_mode`` is static and must be low in functional operation.

3 Routing over the block
========================

Signals use Metal1 to Metal5. The supply pins VDD and VSS are TopMetal1
straps, and nothing is drawn on TopMetal2, so the chip may route TopMetal2
freely over the block (its TM2.bR spacing rule applies only to the chip's
own shapes). Metal5 tracks run east-west at a 0.42 um pitch with the first
track at y = 0.42 um. Every fourth track from that one (y = 0.42 + 1.68 k um)
is kept clear across the whole block for the chip's routing, and the
hand-off abstract leaves those tracks open (section 3.1).

3.1 Hand-off abstract
---------------------

The abstract ``dpll_array.lef`` obstructs the whole block on every layer that
the block draws on, Metal1 to TopMetal1, except at the reserved Metal5
tracks. Each of these is open over its 0.20 um band and the Metal5 spacing of
0.21 um on either side, so that a minimum-width chip wire on the track keeps
the minimum spacing to the obstruction. The Metal5 obstruction between two
openings is a strip 1.06 um high across the block, written with
``DESIGNRULEWIDTH 0.20``, so that the chip's router spaces its wires from the
strip as from a minimum-width wire and a chip wire fits exactly in the band.
The block's own Metal5 shapes under the strip keep from the band the spacing
that their own width needs, so a chip wire in the band is clear of them. The
openings are computed from the Metal5 track grid of the final database.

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
therefore apply. The kit's extraction rules hold one process corner, so the
three SPEF files hold the same parasitics and the corners differ in their
Liberty views only. A SPEF given for a corner (``VIEWS_SPEF_slow`` and the
like) is used in place of the extraction.
