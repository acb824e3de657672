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
R26         eeb93d6    global route with no overflow, route with no violation,
                       ECO rounds and GDS; sign-off fails on 8 markers between
                       clock trunks left by its first ECO round (section 4)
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

4 End of R26 and its sign-off
=============================

R26 was not stopped with the session that started it, and it ended at
13:30 with its final database and GDS. Its later stages took the times
below, beside the same other runs.

==============================  =============  ========
Part                            Time           Minutes
==============================  =============  ========
Antenna rounds 1 and 2          09:25 - 10:24  59
ECO round 1 (flow constraints)  10:24 - 11:40  76
ECO round 2                     11:44 - 12:22  38
ECO round 3 (shift, hold)       12:25 - 12:49  24
ECO round 4 (electrical)        12:49 - 13:22  33
Check, fill, GDS and report     13:22 - 13:30  8
==============================  =============  ========

The first antenna round found 210 net violations and the second 6. The ECO
check round read setup +0.09 ns and hold +0.03 ns on the extraction of the
final database, with no pin over its slew or capacitance limit.

``signoff run signoff/dpll_array.toml`` on R26's final database, with the
constraints of commit 46984c0 (whose RTL is R26's), failed on two checks::

    FAIL  routing      4 of 7 items passed
          fail rules/Short/Metal4: 6 ... clk and clknet_3_3_0_engine[1].u_engine.stage_clk[7] at 981.120 542.640 um ...
          fail rules/Metal_Spacing/Metal5: 2 ...
    FAIL  lvs          10 of 11 items passed
          fail shorts: 3 shorts ...

Every marker lies between two clock trunks. The router's own checker
(``drt::check_drc``) finds the same eight markers on the final database,
none on the route stage's database and seven of them in the box around
engine 1 after the first ECO round, so that round made them. Its trunk
pass routed eight trunks again beside the routed nets (four of them
because the legalizer had moved two clock-balance cells by under 4 um)
and ended with 64 markers after its four iterations. The trunk repair
then held every trunk fixed, and the later passes, which move only the
other nets, neither cleared nor reported the markers between two trunks.

The fix (``doc/closure.rst`` section 2) locks the trunk cells that the
repair leaves alone during the ECO's detailed placement, and after each
round's trunk repair runs the router's checker over the block
(``flow/trunk_reopen.tcl``): the trunks in markers that only trunks and
obstructions share lose their wires and are routed again, and the round
fails if such a marker is left after three tries.

The reopen step was tried on a copy of R26's final database (``make -f
flow/flow.mk trunk-reopen`` on 4 threads beside R27, 16:07 to 18:21). The
first check found the eight markers and reopened ten trunks, the trunk
passes routed them again, the second check found three markers between two
of them (``clknet_1_0_1`` and ``clknet_2_3_0`` of engine 1's stage clocks)
and reopened those two, and the third check found none. That trial ran no
pass for the other nets, so markers between the rerouted trunks and other
nets stayed for the route pass that follows in a real round.

The other 26 checks of that sign-off run passed, among them bench 16 of 16,
coverage, mutants, gate simulation 24 of 24, equivalence, crossings 9 of 9,
slack (setup +0.090 ns, hold +0.031 ns), corners, electrical, antenna, grid,
IR and power (50.8 mW). The record check failed against release 1.0's
figures in ``runs/signoff.csv``, as expected of a changed design: cell area
988,670 against 962,508 um2 (+2.7%), power 50.8 against 48.6 mW (+4.7%),
and synthesis cells 91,835 against 55,218. The synthesis netlist of
release 1.0's RTL made with the same flow and tools gave 55,224 cells, so
the rise comes with the RTL of release 1.0.1: it is mostly buffers in
ABC's mapping (``sg13g2_buf_1`` to ``_8``: 47,495 against 11,551), which
the floorplan removes. Four syntheses of release 1.0.1's RTL, each with
one part of the reset change taken back to release 1.0's source, with the
same flow and tools and one thread each, located it:

================================================  ========  ===========
Part taken back to release 1.0                     Buffers   Clock gates
================================================  ========  ===========
None (R26, R27)                                    47,683    25
``egress_formatter.sv`` (synchronous clear)        11,606    28
``engine_regs.sv`` (loads wait for the reset)      47,667    25
SRAM enable gates and their ``rst_n`` ports        47,619    25
``reset_sync.sv`` (sampled assertion)              47,683    25
================================================  ========  ===========

The synchronous clear of the egress registers is the cause. Their flops
now carry a synchronous reset as well as an enable, which the synthesis'
clock-gate pass does not gate, so the three lanes' index and word
registers (132 flops) lose their inferred gates and clock every cycle, and
ABC's mapping of the netlist then comes out with four times the buffers.
Why ABC's buffering grows across the whole netlist, and not only at those
flops, was not found. The floorplan removes the buffers, but the ungated
flops and the repair that follows account for part of the power and cell
area rise; how much was not measured.

``r26_routed.png`` is R26's final GDS drawn by ``scripts/layout_picture.py``
at a width of 1,200 pixels with the platform's layer properties.

5 Open
======

R26's layout is not signed off. The next layout runs the ECO rounds with
the fix above.
