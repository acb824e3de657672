.. ============================================================================
.. r01_trial_e4.rst
.. Run record: first synthesis and placement at four engines
.. ============================================================================

=======================================================
R01 First synthesis and placement, ENGINES = 4
=======================================================

1 Purpose
=========

The first run of the full RTL counts the cells from which ``ENGINES`` is set
and checks that the floorplan and the slow-corner timing hold at placement.
It ran ``make -f flow/flow.mk place`` on 8 threads with ``ENGINES = 4``.

2 Results
=========

The synthesis statistics and the placement figures are listed below.

=================================================  ==================
Figure                                             Value
=================================================  ==================
Cells after synthesis, ABC buffers included        120,345
Logic cells, ABC buffers removed                   58,200
Flip-flops                                         8,614
Clock gates (RTL and inferred)                     136
Standard-cell area with scan flops and ties        1,043,255 um2
Macro area (eight SRAMs)                           691,602 um2
Core, 1.5:1                                        2,245.44 x 1,496.88 um
Utilization at the floorplan                       51.9%
Placed instances after resizing                    71,318
WNS / TNS at placement, slow corner, ideal clocks  0.00 ns / 0.00 ns
Worst reg2reg slack                                +0.52 ns (holdover flag)
Worst 512x32 read slack                            +1.09 ns
=================================================  ==================

Stage times were 1:11 for synthesis, 1:05 for the floorplan, 2:28 for global
placement, 1:13 for resizing and 0:55 for detailed placement.

3 Diagnosis
===========

The plan estimated about 32,000 placed cells at four engines. The measured
design is 71,300 placed cells, because the update engine holds about 1,165
flip-flops (two updates in flight, every SRAM output registered) and fast
48-bit adders at each integrator. Timing has margin at placement, so the size
is not the price of any timing fix.

4 Decision
==========

The sizing rule sets ``ENGINES`` to the count whose placed cells come nearest
32,000. Three engines give about three quarters of the count above, which is
the nearest of 3, 4 and 5, so ``ENGINES`` is 3 from run R02 on. The block then
serves 36 references with six SRAMs.

5 Not checked
=============

The CI step failed on 17,228 unconstrained scan-data and scan-enable pins,
because the chains were not yet stitched. Engine 3 had 87.1% of its
registers inside its band against the 90% that the floorplan check requires.
Global routing was not run.
