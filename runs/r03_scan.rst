.. ============================================================================
.. r03_scan.rst
.. Run record: three engines, scan stitching and the scan_en budget
.. ============================================================================

=========================================================
R02 and R03 Three engines, scan chains at placement
=========================================================

1 Runs
======

R02 placed the RTL with ``ENGINES`` = 3. R03a added the scan chains, stitched
by ``flow/scan_stitch.tcl`` right after global placement, with the scan-port
delays of ``constraints/func.sdc``. R03 changed only the flow SDC's budget of
``scan_en``.

2 R02
=====

The outline came to a core of 1,939.20 x 1,292.76 um at 51.6% utilization
(``doc/floorplan.rst``). Placement met timing with the worst clk slack at
+0.54 ns. ``make ci-place`` failed on 13,014 unconstrained scan-data and
scan-enable pins, which the chains had not yet connected.

3 R03a
======

With the chains stitched the CI checks passed, but placed timing failed::

    tns max -3166.33
    wns max -2.36
    input   (port)   engine[*].u_decode   49   -2.358   -95.381

Every failing path started at ``scan_en``. The flow SDC gave it the lane
budget of 3.9 ns, and before the tree is built its fanout of 6,507 scan
flops and clock gates passes through a chain of nine ``sg13g2_buf_1``
buffers with slews up to 1.7 ns (6.45 ns from the pin to the last SCE pin).
``scan_en`` switches only in shift, where ``shift.sdc`` gives it 30 ns, and
in func it is held low by case analysis.

4 R03
=====

The flow SDC now gives ``scan_en`` one whole core period. Nothing else
changed. The worst slack of each path group is listed below.

==============  ==============================================  ===========
Group           Worst endpoint                                  Slack (ns)
==============  ==============================================  ===========
clk             engine[0].u_engine out_freq register            +0.30
sram_write      engine[0].u_engine block register               +0.81
sram_read       engine[0].u_engine.u_history_ram                +1.24
input           scan_en                                         +1.32
output          lock_vector                                     +2.33
asynchronous    core reset synchronizer                         +4.14
==============  ==============================================  ===========

The before-and-after figures are listed below.

============================  ========  ========
Figure                        R03a      R03
============================  ========  ========
WNS (ns)                      -2.36     0.00
TNS (ns)                      -3,166    0.00
Failing paths in the report   200       0
Placed instances              54,601    54,601
============================  ========  ========

The chains are 813 or 814 flops long (balance 0.12%) with one lockup latch.
Clock tree, hold, routing and the sign-off modes' own timing were not run.
