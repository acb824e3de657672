.. ============================================================================
.. r05_first_route.rst
.. Run record: first clock tree and routing of the full flow
.. ============================================================================

=========================================
R05 First clock tree and routed pass
=========================================

1 Run
=====

R05 took the R03 placement through the new clock-tree stage (SRAM clock pins
on their capture flops' branches, trunk rules, repair with the SDC read
again, hold repair under the shift constraints), global routing and detailed
routing, on 8 threads. It ran from the working tree that became commit
b482107, before the clock balance pass existed.

2 Results
=========

The clock tree took 2.5 minutes. Repair after the tree inserted 710 hold
buffers under the flow constraints and 145 more under the shift constraints,
where the APB payload flops missed hold by up to 1.01 ns at the fast corner
before repair. The first global route kept about 120 horizontal overflows
east of the spine after 30 iterations and began to drop the trunk rule from
clock nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_39_0_clk_regs

It was stopped there. With Metal3 holding back 40% of its tracks instead of
50% (set in ``flow/pre_global_route.tcl``, so placement is unchanged) the
second global route ended with no overflow after 19 iterations. Detailed
routing then converged to 0 violations, and the stage stopped in the stock
antenna repair::

    [INFO GRT-0012] Found 16 antenna violations.
    [ERROR DPL-0036] Detailed placement failed.

The figures are listed below. Skew is the project's own measure (latest
minus earliest arrival over all ``clk`` sinks) with placement parasitics on
the tree database.

=================================  ================  =============================
Figure                             R05               Note
=================================  ================  =============================
Hold buffers after the tree        710 + 145         flow, then shift constraints
Setup WNS at global route          -0.13 ns          slow corner, TNS -0.18 ns
Global-route overflow              0                 second attempt, Metal3 0.40
Router violations, last iteration  0
Antenna violations after routing   16                repair failed (DPL-0036)
``clk`` skew, slow / typ / fast    0.87 / 0.57 /     limit 0.6 ns, placement
                                   0.41 ns           parasitics
SRAM to capture-flop skew          0.04 ns at most   limit 0.2 ns
=================================  ================  =============================

3 Diagnosis and follow-up
=========================

The fill cells placed ahead of the router, which keep it clean, leave no
site for a diode, so the repair after routing cannot legalize. The repair
now runs in ``flow/post_detail_route.tcl`` with the fill removed and placed
again afterwards.

The skew comes from the clock-gate subtrees: the tree builder balances them
against the free tree from estimates, and the sinks of the second engine's
largest gated subtrees arrive 0.3 to 0.5 ns after those of the third engine.
``flow/clock_balance.tcl`` now delays every early leaf into a 0.45 ns window
below the latest sink (1,667 buffers in R06, skew 0.45 / 0.38 / 0.32 ns at
slow / typ / fast on the tree database).

No GDS, sign-off run or timing with extracted parasitics came from R05.
