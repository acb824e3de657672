.. ============================================================================
.. r04_cts_trial.rst
.. Run record: first clock-tree trial without timing repair
.. ============================================================================

===============================================
R04 Clock-tree trial on R03, no timing repair
===============================================

1 Run
=====

The stock ORFS clock-tree step ran on the R03 placement with
``CTS_CLUSTER_SIZE`` = 8, ``CTS_BUF_DISTANCE`` = 100 um and
``SKIP_CTS_REPAIR_TIMING`` = 1, so no timing repair followed the tree, and the
clock-trunk rules of the manufacturability generator were not applied. It
took 90 s on 8 threads. OpenROAD then read ``constraints/func.sdc`` and
``constraints/shift.sdc`` with propagated clocks and placement parasitics at
the slow and fast corners. The trial decides what the clock-tree stage must
do, and it is not a flow stage yet.

2 Results
=========

The worst slacks are listed below.

=============================  ===========  ===========  ==============================================
Check                          Slow (ns)    Fast (ns)    Worst endpoint
=============================  ===========  ===========  ==============================================
func, clk setup                -3.37        -2.44        scan_out[0], 10 ns output delay in func
func, crossing bound           -4.49        -2.79        scan_in[5] into an APB payload flop (SCD)
func and shift, clk hold       -0.59        -0.21        state RAM A_DIN at slow, decode flop at fast
func, pclk hold                +0.16        +0.03        APB payload flop
clk setup skew (reported)      1.76                      clock gate against free branch
=============================  ===========  ===========  ==============================================

The design area rose from 1,338,654 to 1,445,921 um2 (58% utilization).

3 Diagnosis and follow-up
=========================

Both setup failures came from the functional-mode budgets of the scan
ports, which were 10 ns against an 8.695 ns core period. ``func.sdc`` now
gives ``scan_in`` and ``scan_out`` the lane budgets (3.9 and 3.5 ns), and
the crossing path from ``scan_in[5]`` then meets its bound with +1.61 ns
(slow corner, same database). The hold misses at the SRAM data inputs
follow from their 0.8 to 1.0 ns hold times and need hold repair after the
tree. The reported skew compares a clock-gate pin with a register and is not
the skew over the registers that the project's own skew script is to
measure. Timing repair, hold repair in both modes, the trunk rules and the
SRAM clock branches were not run.
