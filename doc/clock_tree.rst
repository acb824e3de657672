.. ============================================================================
.. clock_tree.rst
.. Clock tree of dpll_array
.. ============================================================================

=============================
dpll_array clock tree
=============================

1 Structure
===========

Two clock trees are built, one for ``clk`` (115 MHz, about 6,420 registers,
six SRAM clock pins and 103 clock gates) and one for ``pclk`` (20 ns, 92
registers). Both are built by the flow's tree builder on the detailed
placement, with leaf clusters of at most 8 sinks and root buffers every
100 um, because the kit's Liberty limits every output to a fanout of 8, clock
nets included. The registers behind each clock gate get a subtree of their
own below the gate.

The settings and hooks are listed below.

==============================  ==============================================
Setting or hook                 Purpose
==============================  ==============================================
``CTS_CLUSTER_SIZE`` = 8        fanout limit of the kit at the leaves
``CTS_BUF_DISTANCE`` = 100 um   root buffering within the fanout limit
``flow/pre_cts.tcl``            padding rules; SRAM clock pins taken off
``flow/post_cts.tcl``           SRAM branches, balance, trunk rules, repair
``flow/clock_balance.tcl``      leaf delay buffers into the skew window
``flow/shift_hold.tcl``         hold repair under ``constraints/shift.sdc``
``flow/clock_split.tcl``        registers off branch nets and wide leaves
                                split after the tree; leaf split on the
                                routed layout (ECO stage)
``CTS_LEAF_GROUP`` = 200 um     widest group of registers on one leaf
``CTS_LEAF_FANOUT`` = 8         fanout limit kept by both passes
==============================  ==============================================

2 SRAM branches
===============

The 512x32 read leaves about 1.3 ns for wire, setup and skew at the slow
corner, so each SRAM clock pin must arrive within 0.2 ns of the flops that
capture its read data. The tree builder would put the SRAMs on a macro tree
of their own, balanced against the registers from estimates. The SRAM clock
pins are therefore disconnected before the tree is built. Afterwards each
SRAM gets a clock buffer of the same master as the leaf buffer of its capture
flops, driven from that leaf buffer's input net and placed below the SRAM's
clock pin, so the SRAM and its capture flops pass the same number of stages.

2.1 Registers on branch nets and wide leaves
--------------------------------------------

The tree builder hangs a register on a branch net where the register lies
nearer to that branch than to any leaf cluster. Such a net drives tree
buffers and a register, so it takes no trunk rule and runs on the signal
layers, and its register sees the slowest edge of the block. In run R12 five
registers of engine 2's multiplier hung on level-6 branch nets 230 to 480 um
from their drivers, on 1.0 to 1.5 mm of Metal2 to Metal4 wire, and read
340 ps of clock-pin slew at the typical corner against 150 ps. The gated
subtrees also left leaves whose registers lay up to 1 mm apart along a band.

After the SRAM branches, every register on a net that also drives tree
buffers therefore moves to the leaf below that net whose driver lies
nearest to it. The leaf belongs to the register's own subtree, so the
register passes the same clock gates, and it gains one leaf stage, which
brings it towards the insertion delay of the other registers. A leaf already
at the fanout limit of 8 is skipped. Then every leaf whose registers lie more
than 200 um apart is split like the ECO's leaf split (section 7), unless its
parent would pass the fanout limit. On R12's placement this moved 39
registers from 32 branch nets (one stayed, every leaf below it being full)
and split 43 leaves with 45 buffer copies, which left no leaf wider than
200 um.

3 Skew balance
==============

The tree builder balances each gated subtree against the free tree from its
own delay estimates. On this block that left the ``clk`` sinks spread over
0.87 ns at the slow corner (run R05, placement parasitics), against a limit
of 0.6 ns; the latest sinks are in the largest gated subtrees. The balance
pass measures the late arrival of every sink at the slow corner and delays
each leaf net with a sink that arrives more than 0.30 ns before the latest
sink at the start of the pass. One delay cell is put on the clock input of
the leaf's driving cell, the cell of the list below whose shift brings the
leaf nearest the middle of the window without carrying its latest sink past
that latest sink. The leaf net itself is not cut, so the leaf keeps its
driver and its slew. A delay cell drives its leaf buffer with a slow edge,
so it shifts the leaf by more than its own delay. Each round therefore
measures the shift that every cell in place gave, chooses new cells by the
mean of those figures, and moves a leaf that passed the latest sink to the
next smaller cell (or takes its cell out where it is the smallest) and one
still early to the next larger, until no leaf changes. A leaf that turns
back is left as it is. A first trial that chose by the cells' own delays alone raised the
latest sink by 0.2 ns a round and was stopped.

The window is narrower than the limit because the pass measures on
placement estimates, which give every clock net one wire resistance and
capacitance. The long trunks are routed on Metal4 and Metal5 at double
spacing, and their extracted delay is lower than estimated. In R12 the
balanced sinks spread over 0.414 ns on the estimate and 0.613 ns on
sign-off's extraction, and the subtrees with the longest trunks (engine 2's
start and state-capture branches) came out up to 0.2 ns earlier against the
mean than estimated. A 0.30 ns window leaves about 0.2 ns for that error. On
R12's placement with the changes of section 2.1, the pass at 0.30 ns placed
513 cells and left the sinks within 2.694 to 2.993 ns. At 0.25 ns it did not
settle (723 cells, sinks within 2.743 to 3.213 ns, one leaf out of reach).

The delay cells and the shift that the pass assumes for each until one is
measured (the cell's delay into a leaf buffer at the slow corner) are listed
below.

=========================  ==========
Cell                       Delay (ns)
=========================  ==========
``sg13g2_buf_8``           0.10
``sg13g2_dlygate4sd1_1``   0.33
``sg13g2_dlygate4sd2_1``   0.41
``sg13g2_dlygate4sd3_1``   0.71
=========================  ==========

Up to run R08 the pass put a ``sg13g2_buf_8`` between the leaf's driver and
its sinks, 0.12 ns a round and up to five rounds a leaf, at a 0.45 ns
window. That added 1,635 buffers in chains beside the leaf drivers, whose
short nets were 2,048 of the 5,437 trunk shapes off Metal4 and Metal5 in R08
(``runs/r10_trunk_ladders.rst``). Timing repair follows the pass, so the
hold buffers are sized on the balanced tree.

4 Trunks and leaves
===================

After the balance, every clock net whose loads all pass the clock on
(buffers, delay cells, inverters, clock gates) is a trunk and gets the
non-default rule ``MFG_CLOCK_TRUNK`` (double spacing) and the layers Metal4
and Metal5. Nets that reach a register or SRAM clock pin are leaves and keep
the default rule and the signal layers. The global router gives the clock
layer range only to clock nets that reach no register, which matches this
split. For detailed routing every trunk pin is lifted to Metal4 by a via
ladder inside its cell (``manufacturability.rst`` section 3). The rules are
described in ``manufacturability.rst``.

5 Constraints and repair
========================

Port budgets count from the mean clock arrival of the built tree, so the flow
SDC is read again with ``::clock_tree_built`` set, once after the SRAM
branches and once after the balance. Setup and hold are then repaired at both
corners with a hold margin of 0.05 ns. The flow SDC voids hold between ``clk``
and ``pclk``, which are asynchronous in the functional mode. In shift both
come from the tester and the chains cross between them in phase, so a second
session repairs hold under ``constraints/shift.sdc`` before global routing.

6 Skew measurement
==================

``scripts/clock_skew.tcl`` measures, for one mode and one corner a session,
the latest minus the earliest arrival of the capture edge over all sinks of
each clock, late and early sides apart, and the difference between each SRAM
clock pin and its capture flops. ``make skew`` runs func and shift at the
slow, fast and typical corners, with signoff's SPEF files where they are
newer than the database and placement estimates otherwise, and fails on any
figure over its limit (0.6 ns core, 0.2 ns SRAM).

7 Leaf split on the routed layout
=================================

Where the registers of one clock gate are spread along a band, the tree
builder's clusters of 8 sinks can span up to a millimetre, and the far sinks
then see the slowest clock edges of the block (172 ps at the typical corner
in run R06, against 150 ps). The ECO stage (``closure.rst``) therefore reads
the slew at every register, clock-gate and SRAM clock pin on the sign-off
extraction at the slow corner, and splits each leaf net with a pin over
0.19 ns there (about 135 ps at typical): its sinks are grouped by place into
groups at most 200 um across, the leaf buffer moves to the group nearest to
it, and every other group gets a copy of that buffer on the same input net
at the group's centre (``flow/clock_split.tcl``). Each sink keeps the same
number of stages, so its insertion delay changes only by the shorter wire. A
net that then drives only tree cells is a trunk and takes the trunk rule.

8 Results
=========

The figures of run R14 (routed, sign-off's extraction) are listed below,
with those of R12, the last run before the changes of section 2.1 and the
0.30 ns window.

=================================  ===========================  ===========================  ==========
Figure                             R14                          R12                          Limit
=================================  ===========================  ===========================  ==========
``clk`` skew, slow / typ / fast    0.487 / 0.316 / 0.252 ns     0.613 / 0.419 / 0.339 ns     0.6 ns
``pclk`` skew                      0.046 ns at most             0.025 ns at most             0.6 ns
SRAM to capture-flop skew          0.074 ns at most             0.138 ns at most             0.2 ns
``clk`` latency, slow              2.68 ns (mean arrival)       2.57 ns                      \-
Clock-pin slew, typ                81 ps at worst               340 ps on 5 pins             150 ps
Delay cells of the balance         513                          424                          \-
Clock-tree power                   18.9 mW of 48.6 mW           19.0 mW of 48.7 mW           \-
=================================  ===========================  ===========================  ==========

In R14 the ECO found no clock pin over its split threshold and split no
leaf. Every clock trunk lies on Metal4 and Metal5 at double spacing in the
routed layout (``manufacturability.rst``).
