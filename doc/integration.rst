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
is kept clear across the whole block for the chip's routing. The hand-off
abstract that leaves those tracks open is not yet written.
