.. ============================================================================
.. scan.rst
.. Scan chains of dpll_array
.. ============================================================================

=====================
dpll_array scan plan
=====================

1 Chains
========

Every flop of the block is a scan flop (``sg13g2_sdfrbpq_1``), and all of them
are stitched into eight chains. The chains are built in the layout after
global placement by ``flow/scan_stitch.tcl``, which orders the flops by their
placed location, so each link of a chain runs between neighbouring cells. The
RTL declares the scan ports, with ``scan_out`` driven low and ``scan_in``
unused, so that RTL, netlist and abstract have the same ports. The stitching
replaces the tie cell on each ``scan_out`` bit with a buffer driven by the
last flop of its chain.

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The chains at
``ENGINES`` = 3 are listed below, from the placed database of the flow's
first run at that size.

=====  =====  ===========  ============  ======================
Chain  Flops  pclk flops   Lockups       Region
=====  =====  ===========  ============  ======================
0      813    0            0             stripe 0 (west edge)
1      813    0            0             stripe 1
2      814    0            0             stripe 2
3      813    0            0             stripe 3
4      813    0            0             stripe 4
5      814    91           1             APB logic, stripe 5
6      813    0            0             stripe 6
7      814    0            0             stripe 7 (east edge)
=====  =====  ===========  ============  ======================

The chains hold 6,507 flops (6,416 on ``clk`` and 91 on ``pclk``). A chain
shifts in as many cycles as it has flops, because a lockup latch adds no
cycle.

2 Ports and shift
=================

The scan ports are listed below. They sit on the south edge, ``scan_in``
west of ``clk`` and ``scan_out`` east of ``pclk``.

===========  ===  =====  ======================================================
Port         Dir  Width  Function in shift
===========  ===  =====  ======================================================
scan_en      in   1      scan enable of every flop and clock gate, high to shift
scan_in      in   8      first flop of each chain, taken at the rising clock edge
scan_out     out  8      last flop of each chain, valid after the rising edge
test_mode    in   1      high, reset synchronizers bypassed
clk, pclk    in   1      pulsed in phase by the tester, 40 ns period
rst_n        in   1      high
presetn      in   1      high
===========  ===  =====  ======================================================

The bit presented on ``scan_in[i]`` at edge *n* appears on ``scan_out[i]``
after edge *n* + *L* - 1, where *L* is the chain's flop count. Clock gates
pass every edge in shift, because their test enable is ``scan_en``, so gated
flops shift like the others.

3 Order
=======

The flops are first grouped by the clock port that reaches their clock pin
through buffers and clock gates. The ``clk`` flops are sorted west to east
and cut into eight stripes, one for each chain, of equal flop count. Each
stripe is split again at its median into a west and an east half. A chain
walks the west half northward and the east half southward, in a serpentine
over horizontal bands 25 um tall, so that both of its ends lie at the south
edge beside the scan ports. The total length between successive chain
elements is 131 mm (Manhattan, cell origins), or about 20 um for each
element.

The ``pclk`` flops open the chain whose stripe lies under their centroid.
They are walked by the same serpentine northward from the APB logic at the
south end of the spine, and that chain then takes correspondingly fewer
``clk`` flops. A clock domain that held more flops than one chain would
continue into the next chain, at the cost of one more crossing.

Each chain's length is fixed as the flop count divided by eight, rounded
down or up, so no two chains differ by more than one flop. A synchronizer's
two stages move together and can make a chain one flop longer or shorter.
The balance is the difference between the longest and the shortest chain
over the shortest. It must be within 10%, and is 0.12% (814 against 813).

4 Lockup latches
================

A chain that passes from one clock to the other does so once, from the
``pclk`` flops to the ``clk`` flops, through one lockup latch. The latch is
an ``sg13g2_dllrq_1``, open while its clock is low. It is clocked by the
clock net of the launching ``pclk`` flop, and its ``RESET_B`` is tied high
by an ``sg13g2_tiehi`` of its own. The bit launched at a rising ``pclk`` edge
passes the latch when ``pclk`` falls and is held over the next rising edge,
so the ``clk`` flop takes it one cycle later even when its clock arrives
later than ``pclk``. The cells added by the stitching are listed below.

========================  ===============  =====  ====================================
Instance                  Cell             Count  Function
========================  ===============  =====  ====================================
scan_lockup_N             sg13g2_dllrq_1   1      lockup latch at a clock crossing
scan_lockup_tie_N         sg13g2_tiehi     1      holds the latch's RESET_B high
scan_out_buffer_I         sg13g2_buf_2     8      drives scan_out[I] from its chain
========================  ===============  =====  ====================================

In the shift mode the path from the latch to the first ``clk`` flop has
19.0 ns of setup slack at placement, because it starts at the falling edge.
Its hold check is against the rising edge half a period earlier.

5 Synchronizers
===============

The first stage of a synchronizer (register ``capture`` of ``sync_2ff``) is
always followed in its chain by its own second stage. Its output therefore
reaches only that flop, on both its data and its scan input, and no chain
ends on a first stage. The synchronizers of the block are listed below.

=================================  =====  ============================
Synchronizer                       Clock  Carries
=================================  =====  ============================
u_core_reset.u_sync                clk    core reset
u_apb_bridge.u_request_sync        clk    APB request
u_apb_reset.u_sync                 pclk   APB reset
u_apb_slave.u_core_reset.u_sync    pclk   core reset into the APB side
u_apb_slave.u_acknowledge_sync     pclk   core acknowledge
=================================  =====  ============================

6 Stitching in the flow
=======================

``flow/scan_stitch.tcl`` runs on the open database. In the flow it is
sourced by the hook after global placement (``POST_GLOBAL_PLACE_TCL``),
ahead of the resizer, which then buffers the scan enable and the long
links. After global placement without ports the cells are not yet placed,
because the pins are placed with the floorplan and that step is skipped, so
the stitching cannot run there. The script connects ``SCE`` of every scan
flop to ``scan_en`` behind its port buffer, and ``SCD`` to the previous
element's output. It stops with an error on a flop that has no scan input, a
flop whose clock reaches no clock port, or a synchronizer first stage
without its second stage.

Whether it stitches or not, the script then traces every chain in the
database from its ``scan_in`` port to its ``scan_out`` port, through any
buffers, and writes the chain file from that trace. A database whose chains
are already wired is only traced, so the same script gives the chain file of
any later stage. The trace stops with an error on a fork, a break, a flop
that is reached twice or left out, a crossing without a lockup latch, or a
chain that ends on a synchronizer's first stage. The settings are listed
below.

================  ===================================  =========================
Variable          Default                              Meaning
================  ===================================  =========================
SCAN_CHAINS       8                                    chain count
SCAN_BAND_UM      25                                   serpentine band height
SCAN_CHAIN_FILE   ``$RESULTS_DIR/scan_chains.txt``     chain file written
SCAN_TRACE_ONLY   0                                    1: fail if not stitched
================  ===================================  =========================

The chain file has one line for each element: chain, position from
``scan_in``, kind (``flop`` or ``lockup``), clock port and instance name.

7 Verification
==============

``scripts/check_scan.py`` reads the chain file, or traces a database, and
fails unless there are exactly eight chains within 10% of each other, every
element appears once, and every change of clock between flops has one lockup
latch clocked by the launching flop's clock.

``scripts/scan_shift.py`` simulates the shift through every chain of a
gate-level netlist, either given with its chain file or written with it from
a database. The cell models are built by Yosys from the kit's Liberty, with
the clock gate written by hand because Liberty gives it only as a state
table, and the SRAMs as empty shells. Verilator compiles the netlist under a
generated testbench, which holds the shift conditions of section 2 and drives
both clocks from one signal. A random pattern of twice the longest chain plus
16 bits, opened by ``00110011``, is shifted into all chains at once. Every
bit that leaves a chain is compared with the bit that entered it *L* edges
earlier, and at the edge that fills each chain every flop is compared with
the bit that its position in the chain file predicts. A chain passes only
if every comparison matches. The script fails on a missing file or tool, a
failed build, and a simulation that ends without its results.

``tests/scan_negative.sh`` shows both checks failing. It gives
``check_scan.py`` a chain file without chain 7, one with 150 flops moved from
chain 0 to chain 1, one without its lockup latch, and a missing file. It
gives ``scan_shift.py`` a netlist in which two neighbouring flops of chain 3
have their scan inputs swapped, and requires that chain 3 fails and the
other seven pass. The results at ``ENGINES`` = 3 are listed below.

=======================================================  ============================
Run                                                      Result
=======================================================  ============================
stitching in the flow hook (6,507 flops)                 2.3 s
check_scan.py on the chain file and on the database      pass, 0.12%, 1 lockup
scan_shift.py, placed database after stitching           8 of 8 chains pass
scan_shift.py, database after resizing and legalizing    8 of 8 chains pass
scan_shift.py build and run                              80 s build, under 1 s run
scan_negative.sh                                         6 of 6 faults caught
=======================================================  ============================

The resizer added 1,193 cells (8,700 um2, 1.1% of the cell area) after the
stitching, most of them in the scan enable tree. Setup at placement with
ideal clocks is met in both modes with and without the chains. Hold in shift
is repaired by the flow after the clock tree is built.
