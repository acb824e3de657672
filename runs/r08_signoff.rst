.. ============================================================================
.. r08_signoff.rst
.. Run record: make signoff from a clean checkout, ECO on sign-off's extraction
.. ============================================================================

=======================================================
R08 make signoff from a clean checkout
=======================================================

1 Run
=====

R08 is one ``make signoff RECORD=1 NUM_CORES=8`` in a fresh clone with an
empty build folder, on 8 threads. It ran in three parts, because the ECO
stage was being rewritten while the layout was built; each part is the same
command in the same clone, which was moved forward to the newer commit
between parts:

=========  ===============  ================================================
Part       Commit           What ran
=========  ===============  ================================================
1          292ab04          synthesis to detailed routing (the old ECO stage
                            was stopped before it started)
2          9fc6c0c          floorplan to detailed routing again: the
                            floorplan and place keys had read the generated
                            manufacturability rules, absent at the first
                            parse, so the second make rebuilt from the
                            floorplan (fixed in 121e2ee). The antenna loop
                            of 121e2ee was in place before routing started.
3          e80c596          the ECO stage (two rounds in the flow
                            constraints, one hold round in shift), fill,
                            GDS, the sign-off run, the views and the own
                            checks
=========  ===============  ================================================

Part 3 was started three times: the first ECO round was stopped once by
hand, when its input buffers were found to carry bracketed names that
sign-off's extraction reads as bus indices (e6fb9ab), and once by its own
placement check after routing (two padding misses, e80c596). Every stage
input of synthesis to routing is the same in e80c596 as in the commits that
built them, so the layout is that of commit e80c596 and of the landed head,
whose later changes are documents only.

2 Flow figures
==============

===============================  ===================================================
Stage                            R08
===============================  ===================================================
ECO round 1 (flow constraints)   sign-off extraction: setup -0.97 ns, TNS -24.79 ns
                                 before; 4 clock leaves split, 2 input buffers,
                                 repair_design and 8 targeted buffers, 26 cells
                                 resized; +0.06 ns on the repair's estimate;
                                 1,125 nets rerouted, 0 router violations
ECO round 2 (flow constraints)   sign-off extraction: setup -0.09 ns (1 endpoint)
                                 before; 4 + 1 buffers, 1 cell resized; 86 nets
                                 rerouted
ECO round 3 (shift, hold only)   hold +0.03 ns before, 1 endpoint under the margin
                                 repaired; rerouted and filled
===============================  ===================================================

3 Sign-off
==========

``signoff run signoff/dpll_array.toml --record`` (inside ``make signoff``)
judged the final layout in about an hour, 45 minutes of it DRC. Its verdict was FAIL
only because three pending rows (slack, clocks, drc) had nothing left under
them; they are removed. The one check that failed on the design:

=============  ================================================================
Check          Result
=============  ================================================================
electrical     ``capacitance/func/slow_1p08V_125C: 1 pins over; worst
               engine[0].u_engine.u_history_ram.u_macro/A_DOUT[18] 64.89 fF
               (at most 64)``, the same in shift
=============  ================================================================

Every other check passed: design, size, structure, placement, bench,
antenna, equiv, crossings, parasitics, grid, slack, corners, coverage,
macros, rtl, clocks, constrained, exceptions, sdc, gatesim, mutants,
routing, power, ir, lvs, drc and goals (lock read no shared lock folder from
the clone, so it was not applicable there; it passes in the working
checkout). The figures, against R06:

================================  ================  ================
Figure                            R06               R08
================================  ================  ================
Setup slack, func, slow           -0.417 ns         +0.084 ns
Hold slack, fast                  +0.023 ns         +0.029 ns
Clock-pin slew, typ               172 ps            112 ps
Electrical misses                 26 pins, 2 ports  1 pin (0.89 fF)
DRC                               855 (TV1.a)       0
Placed cells                      60,245            60,324
Cell area                         983,980 um2       985,279 um2
Utilization (with macros)         59.9%             60.0%
Signal wire                       3.57 m            3.57 m
Power (typ, workload)             51.2 mW           51.2 mW
Clock-tree power                  21.7 mW           21.7 mW
IR drop                           0.21%             0.21%
================================  ================  ================

The own checks in ``make signoff`` gave the results below.

=======================  ======================================================
Check                    Result
=======================  ======================================================
Core skew, extracted     clk 0.586 / 0.373 / 0.315 ns at slow / typ / fast,
                         pclk 0.018 ns at most (limit 0.6 ns)
SRAM to capture flops    0.098 ns at most (limit 0.2 ns)
Manufacturability        a = 5,437, b = 0, c = 0 (FAIL)
Grid                     pass
Grid current density     worst 23% of the limit (Metal1)
Scan chains              8 chains of 813 or 814 flops
Scan shift               8 of 8 chains pass on the final netlist
Four-state               pass
Hand-off LEF             792 reserved tracks open; bloated and planted LEFs
                         fail as they must
=======================  ======================================================

The command ended with status 2, because the sign-off part and the
manufacturability report failed; every part ran.

4 Diagnosis and what changed
============================

Before this run the ECO stage extracted the layout itself at nominal RC and
saw +0.11 ns where sign-off read -0.417 ns (R06). It now reads the sign-off
command's own extraction (``signoff run --only parasitics`` on the
database that each round starts from), and adds electrical repair, a split
of the clock leaves whose sinks the tree builder clustered up to 1 mm apart,
buffers on the scan inputs that the stitching joined straight to a flop,
and a second round on the first round's extraction (``doc/closure.rst``).
A trial of one round on the R06 layout read -0.105 ns at sign-off, with 69
nets that the repair had made left unrouted: the incremental global router
takes up only nets that it sees created. The stage now makes each new net
again after the router starts and fails on any net left without wires.

Trunk wire off Metal4 and Metal5 (manufacturability count a): on the R08
layout, 3,418 of the 5,437 shapes are Metal2 and Metal3 wire and 2,019 are
the Metal2 and Metal3 pads of Via2 and Via3 cuts that stand outside the
clock cell, at the end of such wire; the median shape is 1.5 um, 90% are
under 6 um, and half of the nets with such shapes span under 17 um (tree
buffers placed side by side); R06 read the same shares. The detailed router's pin access leaves
a Metal1 pin by a Metal2 or Metal3 jog. A probe rerouted every trunk net
alone with the routing layers set to Metal4 and Metal5 and via access to
Metal4: 12,114, 6,300 and 5,870 router violations after three iterations
(16 minutes), so it was stopped; the count stays open.

5 Not done
==========

The A_DOUT[18] load (0.89 fF over) was not repaired: no ECO round reported
it over on the extraction of its own input, and where it grew is not traced.
The placement check after the ECO's routing reported two padding misses in
the first round (``DPL-0011``) without naming the cells; the
manufacturability report reads no padding miss on the final layout. The
trunk count (a) stays open. The shift-hold round ran the router for one
endpoint that stood at the margin.
