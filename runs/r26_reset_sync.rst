.. ============================================================================
.. r26_reset_sync.rst
.. Runs R25 and R26: first layouts of the sampled resets
.. ============================================================================

================================================
R25 and R26: first layouts of the sampled resets
================================================

1 Change
========

Release 1.0 asserted both resets asynchronously. A core reset falling late
in an update's write-back cycle cleared the stage and context registers that
form the state SRAM's port between clock edges, so the macro could write
word 1 (COEFFICIENTS) of a reference at the next edge, and the APB slave's
response registers could load a mix of old, new and cleared bits. Release
1.0.1 samples every reset for assertion as well as release
(``rtl/reset_sync.sv``), gates the SRAM enables and the loads of the write
stage and read latch with the synchronized core reset as timed data, and
clears the egress, lock vector and interrupt registers synchronously
(``doc/interface.rst`` section 5, ``doc/design_review.rst`` section 6).

2 Runs
======

Both runs are ``make final NUM_CORES=14`` from an empty build folder on a
new machine, with the other stages' scripts of release 1.0.

==========  =========  ==========================================================
Run         RTL        Outcome
==========  =========  ==========================================================
R25         5ba67cb    stopped in global route: overflow left after 30
                       iterations, and the router began to drop the trunk rule
R26         eeb93d6    global route with no overflow, route with no violation;
                       still in the first antenna round when the session ended
==========  =========  ==========================================================

R25's global route ran its 30 extra iterations and then dropped the trunk
rule from clock nets, one net per further 30 iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_35_0_clk_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_1_clk

A probe global route of one iteration on R25's clock-tree database left
4,257 overflows, 2,562 of them on Metal4, and most of the vertical overflow
lay along the pin edges of the engine 0 and engine 1 state SRAMs (x 400 to
700 um). The same probe on R26's clock-tree database left 2,498, and R26's
global route ended with none after two rounds of iterations, with the rule
dropped only from one leaf net (``clknet_leaf_20_clk``), which the trunk
rule does not cover. Release 1.0's layout (R15) needed no such rounds, so
the block's global route is close to its capacity at the SRAM pin edges and
a small netlist change moves it either way. That was not cured here.

R26's stages took the times below (14 threads, beside bench, gate
simulation and mutant runs).

==============================  =============  ========
Part                            Time           Minutes
==============================  =============  ========
Synthesis to clock tree         07:42 - 08:08  26
Global route                    08:08 - 08:16  8
Trunks and trunk repair         08:16 - 08:25  9
Detailed route                  08:25 - 09:25  60
First antenna round             09:25 -        over 35
==============================  =============  ========

The detailed route converged from 24,826 violations in its first iteration
to 0. The first antenna round found 210 net violations and spent most of
its time in single-thread passes of the router on the last few violations.
Release 1.0's whole route stage took 41 minutes on 8 threads (R15).

3 Checks on the clock-tree database
===================================

==============================================  ==================================================
Check                                           Result
==============================================  ==================================================
Clock-tree timing (flow constraints)            setup -0.30 ns, hold +0.02 ns, before the route
                                                stage's repair (R26)
``signoff --only crossings -D stage=4_cts``     9 of 9 passed; both resets reach only the first
                                                stages of their synchronizers (R25)
``signoff --only gatesim -D stage=4_cts``       24 of 24 passed in 304 s (R26, bench of 002c539)
``make reset-timing``, placement estimate       hold +0.45 ns fast and +1.27 ns slow at worst;
                                                every SRAM enable 0 with the reset low; APB
                                                outputs +6.57 ns slow (R26)
==============================================  ==================================================

4 Open
======

No layout of release 1.0.1 is complete, so it has no sign-off run, no own
checks on a final database and no views. The global route's margin at the
state SRAMs' pin edges and the route stage's time need their causes found
before the next full run.
