.. ============================================================================
.. verification.rst
.. Test plan of the dpll_array top-level testbench
.. ============================================================================

======================================
Hartberg-DPLL array verification plan
======================================

1 Testbench
===========

The self-checking testbench ``dpll_array_tb`` (``tb/dpll_array_tb.sv``)
drives the top at its ports only and instantiates it once as ``dut`` with its
default parameter. It was written from the Hartberg-DPLL array specification
and the interface specification, without reference to the RTL. Verilator
builds it with ``--binary --timing``, and each run is selected with
``+test=NAME``. ``+seed=N`` changes the stimulus and the phase of ``pclk``,
and ``+period_ns`` sets the ``clk`` period (8.695 ns by default).

The testbench holds its own scoreboard of the whole block. It implements the
loop arithmetic of specification section 3 for each of the 48 references,
including decode, phase hit, lock detector, history averaging and holdover
sweep. It also models the schedule of specification section 4: pending slots,
the start rule (exactly 8, or 15 and more cycles after the last start), the
exclusion of the last reference at a start 8 cycles later, the round-robin
pick and the SRAM write-back in cycles 12 to 14. The scoreboard therefore
predicts the cycle of every egress word, and every run checks each word's
index, frequency word and cycle exactly. A word that is not predicted fails
the run. The scoreboard also keeps a shadow of both SRAMs, the engine
registers and the status bits.

Both clocks are free-running and asynchronous. ``pclk`` (20 ns) starts at an
odd, seed-dependent phase, and the ratio of the periods sweeps the phase
during a run. Ingress inputs are driven and egress outputs sampled at the
falling ``clk`` edge. The APB3 master drives at the falling ``pclk`` edge and
samples ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` 1 ns before the
rising edge. Every run has a watchdog of 3 ms of simulated time and a
200-cycle limit on each APB transfer. No output is judged before ``rst_n``
has been released, and no check depends on data that the specification
leaves undefined (the egress fields while ``egr_valid`` is low, or
``apb_prdata`` outside a read response).

A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the first failed
check. Each failed check prints one ``ERROR`` line, and a run stops after 25.
Verilator halts at the first ``$error``, which would lose the verdict line, so
the testbench reports failures with ``$display``.

2 Checks in every run
=====================

Every run applies the checks below in each ``clk`` cycle and on each APB
transfer.

==============================  =================================================================
Item                            Check
==============================  =================================================================
egress words                    index, frequency word and cycle against the scoreboard, no
                                missing and no unexpected word
``lock_vector``                 each bit against the scoreboard's lock flag; a change caused by
                                an update may appear in cycle 11 or 12 of that update
``irq``                         against the OR of the engines' pending bits, once the expected
                                value has been stable for four cycles
register reads                  every bit whose expected value is constant over the transfer
APB responses                   PSLVERR for unmapped addresses, for state-word and history writes
                                of an enabled reference, and during a core reset; zero read data
                                with PSLVERR
state RAM reads                 the word from before or after any write-back in the transfer;
                                a high half against the read latch of the same engine
history RAM reads               the entry from before or after any write in the transfer
ingress after ``rst_n``         samples at the first and second ``clk`` edges after the release
                                are ignored, from the third edge they are taken
==============================  =================================================================

3 Runs
======

The runs and their coverage are listed below. Simulated time was measured
at ``ENGINES`` = 4 with seed 1, and wall time at ``ENGINES`` = 3 with seed 5,
where every engine plays every vector case. All ten runs take about 6.3 s
together.

===========  ========================================================  ===========  =========  =====
Run          What it checks                                            Findings     Simulated  Wall
===========  ========================================================  ===========  =========  =====
workload     isolated samples on idle engines, then one sample per 8   DR-4         189 us     0.4 s
             cycles on every lane for 5,000 cycles with all 36
             references enabled and locked (8 kHz references among
             them), then random arrivals that meet contention, then
             idle again; register and SRAM reads under load; update
             interval and latency figures
vectors      the seven loop cases of tests/cases, each played on       DR-2, DR-3,  1 ms       3.1 s
             every engine, with the final history entries and state    DR-4, DR-6
             words read back
schedule     schedule_offsets (a second sample at each offset 8 to 15  DR-1         49 us      0.1 s
             after a start, saturation, round robin) on two engines,
             egress cycles against the vector and the scoreboard
core_reset   ``rst_n`` alone for 40 ns in mid-traffic, asserted in     DR-7         250 us     0.4 s
             each ``pclk`` cycle of one transfer and once before it
             starts; samples at the second and third edge after
             release; a transfer in the first cycle after the reset
             ends; registers cleared, SRAM kept
apb_reset    ``presetn`` alone for 40 ns in each ``pclk`` cycle of a   DR-7         90 us      0.2 s
             transfer and while idle, with traffic; a write or read
             in the first ``pclk`` cycle after, read back; every lock
             kept
both_resets  both resets together and overlapping in each order, each  DR-7         261 us     0.5 s
             pulse at least 40 ns long, with a transfer in flight;
             first transfers after, registers cleared, SRAM kept
registers    reset values, read-write fields and masks, ``k`` above    DR-5         271 us     0.6 s
             8, read-only writes, unmapped pages, 64-bit halves
             (stage, commit, latch, per engine), refused writes, W1C
             with an event in every cycle of the clear, SRAM access
             on the word a busy engine updates, gain change with the
             update between the two halves
errors       disabled reference dropped, overrun at the pick cycle,    DR-9         133 us     0.3 s
             bad index on each lane, overruns under load, disable
             with an update in flight and the next sample pending,
             enable again
loss         loss of a locked reference at the second tick, LOSS and   DR-9         109 us     0.3 s
             ``irq``, return through the first-update rule, disable
             and enable with a new nominal word
lock_hits    lock, unlock through the window, phase hit with lock      DR-3, DR-10  142 us     0.3 s
             kept, hit limit, frequency step re-acquired, holdover-
             ready after random SRAM contents and with a zero
             threshold
===========  ========================================================  ===========  =========  =====

The findings DR-8 and DR-11 to DR-16 concern timing, the power grid and the
layout, and are covered by the sign-off checks, not by this testbench.

4 Figures
=========

The workload run prints the two figures below. The update interval is the
mean number of cycles between egress words of each engine during the
saturated phase, averaged over the engines. The latency is the longest
number of cycles from the presentation of a sample to its word, over every
sample that met no contention.

===============================  =====  =========  ======
Figure                           Limit  Specified  Seed 1
===============================  =====  =========  ======
``update_interval_cycles``       8      8          8.00
``latency_cycles``               20     15         15
===============================  =====  =========  ======

The workload run fails if the interval is not exactly 8, if the latency is
above 20, if no sample met contention, or if an SRAM read under load takes
more than six ``pclk`` cycles longer than a register read.

5 Directed vectors
==================

The loop cases are read from ``tests/cases/*.memh`` with ``$readmemh``. Each
case runs on its own engine and a reference chosen by the seed. The engine
registers, coefficients and nominal word come from the case. The testbench
compares the decoded timestamp, frequency word, phase-hit, lock and
holdover-ready flags of its own scoreboard with every expectation of the
case, and the egress word with both. The final history entries and state
words are read back over APB. A missing or unterminated case file fails the
run.

The schedule case presents its samples at the cycles given in the file and
checks the cycle of each word and of each first update. The case assumes a
last pick of reference 11 at its start. The specification does not state the
pick state after reset, so the testbench first gives reference 11 one
isolated update.

6 Ambiguities handled
=====================

Where the specification leaves an outcome free, the testbench accepts each
permitted one, as listed below.

==============================================  ============================================
Case                                            Accepted
==============================================  ============================================
APB write lands at an unknown ``clk`` cycle     flags that it changes are not compared until
                                                3 cycles after the transfer
W1C clear meets a status event in its transfer  the bit is not compared until the next event
                                                or clear
disable with an update in flight                the cycle of the disable is taken from the
                                                fall of the lock bit; a word up to one cycle
                                                later may appear, later words fail; the
                                                write-back then in progress may or may not
                                                reach the SRAM
core reset during a write-back                  each state word holds either version
``rst_n`` falls in the last ``pclk`` cycle of   either response; a reset seen in any earlier
a transfer, after ``apb_pready`` rose           cycle of the transfer requires PSLVERR
loss of reference                               the fall of the lock bit, between one and
                                                two tick periods after the last update
==============================================  ============================================

7 Limitations
=============

The scoreboard does not model the loss-of-reference tick counter, whose
phase is not visible at the ports. The loss run takes the loss from the lock
bit and checks its timing against one and two tick periods. A loss with an
update in flight is not produced. Back-to-back APB transfers without an idle
cycle are not exercised. Register writes to loop thresholds are made only
while the engine is idle, because the cycle at which they land is not
defined.

8 Mutants that survive
======================

The mutant check of ``signoff`` (run ``make function``) caught 26 of 30
mutants over all modules and 15 of 20 in control logic, above its bars of 85%
and 70%. Line coverage was 98.1% and branch coverage 97.2%. The survivors
are gaps of this testbench, listed below.

======================================================  ==================================================
Survivor                                                Missing test
======================================================  ==================================================
sample_store: clear ignored in the pick mask            a disable written in the exact cycle in which the
                                                        reference's pending sample is picked
sample_store: clear ignored for a same-cycle arrival    a sample arriving in the cycle of its disable
apb_bridge: wrong state after an abandoned request      a request that falls between its capture and
                                                        its decode (presetn in that one cycle)
engine_regs: loss counter cleared while enabled         loss of reference on every reference of every
                                                        engine, not only on one reference
engine_regs: update of another reference clears a       loss on one reference while the other references
loss count                                              of its engine keep running
engine_regs: refusal of state writes inverted           state-word writes to enabled and disabled
                                                        references on every engine
sat_accumulator: one prefix bit of the first            integrator sums with long carry chains on every
integrator stuck                                        engine
apb_slave: settle count                                 a transfer started in the first two ``pclk``
                                                        cycles after presetn rises
update_engine: history read issue flag                  APB history reads in each history slot cycle
======================================================  ==================================================
