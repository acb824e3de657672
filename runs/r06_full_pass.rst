.. ============================================================================
.. r06_full_pass.rst
.. Run record: first full pass to GDS and sign-off
.. ============================================================================

=====================================
R06 First full pass and sign-off run
=====================================

1 Run
=====

R06 ran the whole flow from the R03 placement: clock tree with the SRAM
branches above the capture clock gates, skew balance and SRAM alignment,
repair in both modes, global route, detailed route with antenna repair
around the fill, the ECO stage, fill and GDS. The clock tree and global
route ran on 8 threads, detailed routing on 12. Then
``signoff run signoff/dpll_array.toml --record`` judged the result (57
minutes, most of it DRC), and ``make own-final`` and ``make views`` ran on
it.

R06 ran from the working tree of commit ec123aa with the ECO scripts that
commit 4d4fe5d holds. Run R07 repeated the ECO and finishing stages from the
same routed database at commit 4d4fe5d, and its ``6_final.def`` and
``6_final.v`` are byte for byte those of R06, so the sign-off figures below
stand for that commit.

2 Flow figures
==============

The stage figures are listed below.

===============================  ===================================================
Stage                            R06
===============================  ===================================================
Clock tree                       1,635 balance buffers, 672 + 155 hold buffers
                                 (flow, then shift constraints), 11 minutes
Global route                     0 overflow after 30 iterations, WNS -0.10 ns
Detailed route                   0 violations; 19 antenna violations repaired
                                 after routing, then 0
ECO, flow constraints            -0.40 ns at nominal RC before, +0.11 ns after
                                 (3 cells resized, 2 hold buffers, 115 nets
                                 rerouted, 0 violations)
ECO, shift constraints           hold +0.03 ns, nothing repaired
===============================  ===================================================

3 Sign-off
==========

The command's verdict was FAIL only because most pending rows had nothing
left under them; those rows are now removed. The checks that failed on the
design are listed below, with the command's own lines.

=============  ================================================================
Check          Result
=============  ================================================================
slack          ``setup/func/slow_1p08V_125C: -0.41702 ns``, 22 of 13,473
               endpoints, out_freq to the state RAM's A_DIN
electrical     14 slew and 12 capacitance misses at slow, worst 3.28 ns
               against 2.51 ns; SRAM A_DIN slew and A_DOUT load at typ and
               fast
clocks         ``172.34 ps (at most 150)``, 5 of 6,508 clock pins at typ
drc            ``rule/TV1.a: 855``, TopVia1 shapes of 1.26 x 0.42 um
structure      ``apb_paddr[0]``, ``apb_paddr[1]`` unread; now listed under
               ``[[allow]]`` (passes in a run of its own)
=============  ================================================================

Every other check passed: lock, design, bench, gatesim, coverage, mutants,
size, equiv, rtl, crossings, placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, sdc, constrained, exceptions and goals.
Its figures include 60,245 placed cells with 983,980 um2 of cell area
(59.9% utilization with the macros), 51.2 mW of which 21.7 mW in the clock
tree, hold slack +0.023 ns, 3.57 m of signal wire and 0.21% IR drop.

The own checks gave the results below.

=======================  ======================================================
Check                    Result
=======================  ======================================================
Core skew, extracted     clk 0.587 / 0.373 / 0.315 ns at slow / typ / fast,
                         pclk 0.019 ns at most (limit 0.6 ns)
SRAM to capture flops    0.098 ns at most (limit 0.2 ns)
Manufacturability        a = 5,302, b = 0, c = 0 (FAIL)
Grid                     pass
Grid current density     worst 23% of the limit (Metal1)
Scan chains              8 chains of 813 or 814 flops, 1 lockup latch
Scan shift               8 of 8 chains pass on the final netlist
Four-state               pass
Hand-off LEF             792 reserved tracks open, bloated LEF fails as it must
=======================  ======================================================

4 Diagnosis
===========

The failing setup paths run from ``out_freq`` through the saturation logic
into the state RAM's data inputs. Hold repair put a 0.74 ns delay cell on
them for the SRAM's hold time, and an ``sg13g2_buf_1`` drives 178 fF with
1.13 ns of slew. The ECO stage extracts at nominal RC and saw the paths
closed at +0.11 ns, while sign-off's slow corner takes 1.12 times the
capacitance and the kit's via resistance; the same database read -0.96 ns
with sign-off's SPEF. An ECO that reads sign-off's SPEF stopped in
``repair_timing`` (RSZ-0074 with incremental global routes, a crash without
them), so the stage still extracts its own.

The five slow clock pins sit on leaves whose sinks the tree builder
clustered up to 900 um apart, driven by an ``sg13g2_buf_8`` balance buffer.

Every TopVia1 violation is a TopVia1EWNS of the grid's own rail-to-TopMetal1
stacks placed between the two cuts of a via array that pdngen already put
where a Metal5 strap crosses a TopMetal1 strap. The abutting cuts merge into
one 1.26 um shape. ``flow/pdn.tcl`` now leaves that TopVia1 out where the
stack's pad lands on the net's own Metal5 strap: in the floorplan database
the touching TopVia1 pairs fell from 1,710 to 0 (855 cuts fewer), the grid
check passes and every VDD and VSS shape stays connected. No layout with the
fix has been through DRC yet.

Global routing, run again on the tree database, put the trunk nets on
Metal4 and Metal5 with their pin access on Metal2, yet 12% of the routed
trunk wire lies on Metal2 and Metal3. Whether detailed routing or the
incremental reroutes after the repairs move it is not yet known.

5 Not done
==========

The shift-mode ECO read hold +0.03 ns and still ran the detailed router
once more, and the antenna loop after routing runs its five rounds whatever
it finds, which costs about 8 minutes. The ECO finds rerouted nets by their
cells' masters and places only, so a repair that removes a buffer or swaps
pins would leave a net unrouted; R06's repair did neither, and sign-off's
routing check found no open.
