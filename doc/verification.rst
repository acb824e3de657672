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
and the interface specification, without reference to the RTL. Two later
statements of the interface specification, the cycles in which an update
samples the loop registers (section 3.5) and the cycles of a loss of
reference (section 3.6), were written down from the RTL's behaviour, and the
testbench checks them as specified. Verilator builds it with ``--binary
--timing``, and each run is selected with ``+test=NAME``. ``+seed=N`` changes the stimulus and the phase of ``pclk``,
and ``+period_ns`` sets the ``clk`` period (8.695 ns by default).

The testbench holds its own scoreboard of the whole block. It implements the
loop arithmetic of specification section 3 for each of the 36 references,
including decode, phase hit, lock detector, history averaging and holdover
sweep. It also models the schedule of specification section 4: pending slots,
the start rule (exactly 8, or 15 and more cycles after the last start), the
exclusion of the last reference at a start 8 cycles later, the round-robin
pick and the SRAM write-back in cycles 12 to 14. The scoreboard therefore
predicts the cycle of every egress word, and every run checks each word's
index, frequency word and cycle exactly. A word that is not predicted fails
the run. The scoreboard also keeps a shadow of both SRAMs, the engine
registers and the status bits.

The first loss of reference on an engine shows the phase of its tick
counter, three cycles before the lock bit falls. From then on the scoreboard
counts ticks for every reference and predicts each loss, and the clear is
applied in its own cycle as section 3.6 of the interface specification gives
it. A loop-register or coefficient write lands in an unknown cycle of its
transfer. Each update whose sampling cycles fall in that transfer is
computed for every landing cycle range that its sampling cycles tell apart,
and the results that differ are kept as outcomes. The egress word in cycle
11 or the lock pin in cycle 12 picks one. Where neither can, the reference is
held and the outcome is picked by reading back S0 to S2, the history entry
and HOLDOVER. The landing cycle ranges of all outcomes picked for one write
must overlap.

Both clocks are free-running and asynchronous. ``pclk`` (20 ns) starts at an
odd, seed-dependent phase, and the ratio of the periods sweeps the phase
during a run. Ingress inputs are driven and egress outputs sampled at the
falling ``clk`` edge. The APB3 master drives at the falling ``pclk`` edge and
samples ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` 1 ns before the
rising edge. It can also chain up to eight transfers, each starting in the
cycle after the previous one completed with ``apb_psel`` still high. Every
run has a watchdog of 3 ms of simulated time and a 200-cycle limit on each
APB transfer. No output is judged before ``rst_n``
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
                                of an enabled reference, and once the APB side sees the core in
                                reset (section 6); zero read data with PSLVERR
core reset                      updates, words, flags and SRAM writes go on for two ``clk`` edges
                                after ``rst_n`` falls, and the outputs are zero from the fourth
                                cycle after the fall (section 6); SRAM words, the write stage and
                                the read latch are kept
output edges                    ``egr_valid``, ``egr_index``, ``egr_freq``, ``lock_vector`` and
                                ``irq`` change only at a rising ``clk`` edge, and ``apb_prdata``,
                                ``apb_pready`` and ``apb_pslverr`` only at a rising ``pclk`` edge
state RAM reads                 the word from before or after any write-back in the transfer;
                                a high half against the read latch of the same engine
history RAM reads               the entry from before or after any write in the transfer
ingress after ``rst_n``         samples at the first and second ``clk`` edges after the release
                                are ignored, from the third edge they are taken
loss of reference               once the engine's tick phase is known, the cycle of every loss and
                                what it does to the pick, the pending slot and the updates in
                                flight (interface specification, section 3.6)
writes in flight                one permitted outcome for each update that met a loop-register or
                                coefficient write, and one landing cycle for the write
==============================  =================================================================

3 Runs
======

The runs and their coverage are listed below. Simulated and wall time were
measured at ``ENGINES`` = 3 with seed 1 in the sign-off bench check
(``signoff run signoff/dpll_array.toml --only lock,design,bench``) on a
shared machine. All twelve runs take 4.4 ms of simulated time and 11.5 s
together, 9.1 s of processor time.

===========  ========================================================  ============  =========  ======
Run          What it checks                                            Findings      Simulated  Wall
===========  ========================================================  ============  =========  ======
workload     isolated samples on idle engines, then one sample per 8   DR-4          173 us     0.57 s
             cycles on every lane for 5,000 cycles with all 36
             references enabled and locked (8 kHz references among
             them), then random arrivals that meet contention, then
             idle again; register and SRAM reads under load; update
             interval and latency figures
vectors      the seven loop cases of tests/cases, each played on       DR-2, DR-3,   1.37 ms    3.69 s
             every engine, with the final history entries and state    DR-4, DR-6
             words read back
schedule     schedule_offsets (a second sample at each offset 8 to 15  DR-1          48 us      0.25 s
             after a start, saturation, round robin) on two engines,
             egress cycles against the vector and the scoreboard
core_reset   ``rst_n`` alone for 40 ns in mid-traffic, asserted in     DR-7          1.64 ms    3.15 s
             each ``pclk`` cycle of one transfer and once before it
             starts; samples at the second and third edge after
             release; a transfer whose setup phase starts at the
             first and one at the second ``pclk`` edge after the
             release; registers cleared, SRAM kept. Then ``rst_n``
             falls between edges in each of cycles 9 to 14 of an
             update, in each ``clk`` cycle of an SRAM write (its
             grant cycle among them) and in each ``pclk`` cycle of a
             transfer, from the setup cycle to the one in which
             ``apb_pready`` is high. After each reset COEFFICIENTS
             and NOMINAL of every reference and the spare words of
             one reference per engine are read back, on the written
             engine alone after an SRAM write. The write stage and
             the read latch are used across a reset
apb_reset    ``presetn`` alone for 40 ns in each ``pclk`` cycle of a   DR-7, R2-3    99 us      0.46 s
             transfer and while idle, with traffic; a write or read
             in the first ``pclk`` cycle after, read back;
             ``presetn`` in each of nine ``pclk`` cycles after a
             request rises, twice, so that the request falls in each
             step of the core's access after its capture; a transfer
             from the first and from the second ``pclk`` cycle after
             ``presetn``, then register reads whose lengths may
             differ by one cycle; every lock kept
both_resets  both resets together and overlapping in each order, each  DR-7          218 us     0.60 s
             pulse at least 40 ns long, with a transfer in flight;
             first transfers after, registers cleared, SRAM kept
registers    reset values, read-write fields and masks, ``k`` above    DR-5          240 us     0.63 s
             8, read-only writes, unmapped pages, 64-bit halves
             (stage, commit, latch, per engine), refused writes, loop
             words refused on an enabled reference and taken on a
             disabled one on every engine, W1C with an event in every
             cycle of the clear, SRAM access on the word a busy
             engine updates, gain change with the update between the
             two halves
errors       disabled reference dropped, overrun at the pick cycle,    DR-9          102 us     0.31 s
             bad index on each lane, overruns under load, disable
             with an update in flight and the next sample pending,
             enable again
loss         loss of a locked reference at the second tick, LOSS and   DR-9          95 us      0.32 s
             ``irq``, return through the first-update rule, disable
             and enable with a new nominal word
lock_hits    lock, unlock through the window, phase hit with lock      DR-3, DR-10   127 us     0.38 s
             kept, hit limit, frequency step re-acquired, holdover-
             ready after random SRAM contents and with a zero
             threshold
cancel       every reference of every engine stopped while the others  DR-9, R2-1,   110 us     0.60 s
             run and lost at the second tick; the first loss of each   R2-5
             engine gives the tick phase, and every later loss meets
             a pick (another pending reference is picked instead),
             slot writes in its cycle and the next, or an update that
             started 0 to 11 cycles before; OVERRUN stays clear
traffic      W, J, L and H, k and Q, and COEFFICIENTS written with     DR-5          163 us     0.53 s
             every lane saturated, each update settled by its word,
             lock pin or read-back; back-to-back transfers; history
             reads under load; random gains, shifts and nominal words
             on every engine, which give full-width integrator sums,
             saturation, the clamp of F and wraps of P
===========  ========================================================  ============  =========  ======

The findings DR-8 and DR-11 to DR-16 concern timing, the power grid and the
layout, and are covered by the sign-off checks, not by this testbench.

4 Figures
=========

The workload run prints the two figures below. The update interval is the
mean number of cycles between egress words of each engine during the
saturated phase, averaged over the engines. The latency is the longest
number of cycles from the presentation of a sample to its word, over every
sample that met no contention. The seed 1 values are those of the sign-off
run of section 3, at three engines.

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
loop-register or coefficient write with         each outcome that a landing cycle within the
updates in flight                               transfer gives, picked by the egress word,
                                                the lock pin or a read-back of the state
W1C clear meets a status event in its transfer  the bit is not compared until the next event
                                                or clear
disable with an update in flight                the cycle of the disable is taken from the
                                                fall of the lock bit; a word up to one cycle
                                                later may appear, later words fail; the
                                                write-back then in progress may or may not
                                                reach the SRAM
core entering reset after the second or the     with the fall in cycle ``f``, SRAM writes of
third ``clk`` edge after ``rst_n`` falls        cycles up to ``f + 1`` must have taken place
                                                and those of ``f + 2`` may have; a word due
                                                in ``f + 2`` may be missing, and no output
                                                is judged in ``f + 3``; a history entry then
                                                being written is not checked again
APB side seeing ``rst_n`` at the third or       a transfer whose ``apb_pready`` rises at the
fourth ``pclk`` edge after each change          first or second edge after the fall ends
                                                normally, at the third either way, and one
                                                still waiting at the fourth must end there
                                                with PSLVERR; after the rise, a transfer
                                                whose first access edge is the third ends
                                                either way
APB SRAM write cut by a core reset              with PSLVERR the word holds its old or its
                                                new value, and a read-back takes the one it
                                                finds
first loss of reference of an engine            the fall of the lock bit, between one and
                                                two tick periods after the last update;
                                                every later loss is predicted exactly
==============================================  ============================================

7 Limitations
=============

The tick phase of an engine is not visible at the ports until its first loss,
so that loss is judged against one and two tick periods, and a core reset or
a LOSS_TICK write makes the phase unknown again. The exact rules of a clear
are checked on losses only. A disable cannot be placed in a chosen cycle,
because the cycle in which an ENABLE write lands is not visible, so it is
judged from the fall of the lock bit with the margins of section 6. A disable
would not show a sample written to the slot in its cycle either, because
ENABLE falls in the same cycle as the clear and drops the sample by itself.

The cycle in which a register write lands is only known to lie within its
transfer of about 20 ``clk`` cycles. The sampling cycles of section 3.5 of
the interface specification are therefore checked to within one transfer:
every update takes the old or the new value, later updates never take an
older value than earlier ones, and the landing cycles implied by all the
updates that met one write overlap. A NOMINAL write with a first update in
flight is not made.

The testbench reaches the design at its ports only, because the sign-off
rules keep a bench out of the design's hierarchy and the same bench runs on
the netlists. That no SRAM macro input changes between ``clk`` edges while
its enable is high, and that the APB slave's view of the core reset changes
only at ``pclk`` edges, is therefore judged through the ports. Every output
register must change at an edge of its own clock, and the words, flags,
SRAM contents and responses around each core reset must follow the edge
rules of section 6. A macro input that moved between edges in the RTL
without changing any of those would not be seen. In simulation each
synchronizer takes a reset change at the first edge after it, so the
outcomes of the later edge are accepted but never produced.

The sign-off command allows twelve runs, so the exact-edge cases of the
core reset run at the end of core_reset, and ``+test=reset_edges`` runs them
alone. A ``presetn`` can no longer drop a request between the core's capture
and its decode, because the APB slave holds the request until its own reset
takes effect two or three ``pclk`` edges later, and the master drops
``apb_psel`` as soon as ``presetn`` falls.
At the end of core_reset and of apb_reset ``test_mode`` is raised with the
clocks running and both resets high, and the reset bypass must then end a
read whose access phase meets ``rst_n`` with PSLVERR at the next ``pclk``
edge, clear the engine registers, and clear ``apb_pready``, ``apb_pslverr``
and a held ``apb_prdata`` as soon as ``presetn`` falls.

The testbench cannot tell in which slot cycle an APB history access is
served, so the reads under load in the traffic run reach the free slot cycles
0, 1, 5, 6 and 7 by their random arrival and not by construction.

8 Mutants that survive
======================

The mutant check of ``signoff`` (run ``make function``) on commit a99378a
caught 29 of 30 mutants over all modules and 19 of 20 in control logic,
against bars of 85% and 70%. One more control mutant was proved equivalent. Line coverage was 99.7% and branch coverage 99.2%. On commit 80655af,
before the runs cancel and traffic and the additions to apb_reset and
registers, the same check caught 26 of 30 and 15 of 20, with 98.1% of lines
and 97.2% of branches. The two survivors are listed below with the reason
that no test reaches them.

========================================================  ==================================================
Survivor                                                  Why no test shows it
========================================================  ==================================================
apb_bridge: in WAIT_LOW the held state has bit 2 stuck    The bridge then passes through ACKED and reaches
at 1 (mutant 6)                                           IDLE one cycle before its settle count ends, so
                                                          it takes a request that the settle check would
                                                          have seen and waited on. At the specified clocks
                                                          no request reaches that check (below). The runs
                                                          core_reset, both_resets and apb_reset still
                                                          miss it.
update_engine: the history read capture is also enabled   The extra capture after a write either falls on
after a history write (mutant 96)                         the edge at which the value it replaces is used,
                                                          or is replaced by a read's capture before any use.
                                                          No port sees it. The history reads in every slot
                                                          cycle of the traffic run still miss it.
========================================================  ==================================================

The margin behind mutant 6 is measured by ``make handshake``
(``tests/handshake_ratio.sh``), a bench of the two handshake halves alone
with ``pclk`` at 20 ns. It reads the block ID back to back while ``rst_n``
is released at 448 phases against both clocks. The first request after a
core reset rises after the third ``pclk`` edge that follows the release of
``rst_n``, more than 40 ns after it. The bridge's settle check sees the
request as it was at most four ``clk`` periods after the release (34.8 ns),
counting the extra edge that a metastable reset synchronizer can take. The
check therefore never sees a request while four ``clk`` periods are shorter
than two ``pclk`` periods, which leaves 5.2 ns at the specified clocks.
Outside that ratio the check can see a new request, the bridge waits in
WAIT_LOW for it to fall, and the APB half waits for the acknowledge, so the
transfer hangs until the next reset. The runs that hung are listed below
for each core clock period.

==============  =====  ====
clk period      Runs   Hung
==============  =====  ====
8.695 ns        448    0
12 ns           448    0
14 ns           448    0
16 ns           448    9
18 ns           448    21
20 ns           448    34
24 ns           448    80
30 ns           448    191
==============  =====  ====

The simulation has no metastable extra edge, so the first hangs come at
16 ns rather than just above 10 ns. Mutant 6, made by hand in a copy of the
RTL, hung in none of these runs. The check fails when a hang is seen at
8.695 ns and when none is seen at 30 ns, and it failed with the specified
period set to 16 ns in a copy of the script.

With the sampled resets (commit 002c539) the same check caught 28 of 30
and 20 of 20, with 99.4% of lines and 98.8% of branches (``signoff run
signoff/dpll_array.toml --only lock,design,bench,coverage,mutants``). Its
survivors were apb_bridge mutant 6 above and the test-mode bypass of the APB
reset stuck inactive (``reset_sync``, ``u_apb_reset``, mutant 13). The
bypass checks of section 7 were added for mutant 13, and the same mutant
made by hand fails apb_reset and core_reset with them. With them (commit
46984c0, in the sign-off run on R26's final database, ``runs/r26_reset_sync.rst``
section 4) the check caught 29 of 30 and 20 of 20, with 99.4% of lines and
99.2% of branches, and its one survivor was apb_bridge mutant 6. The DECODE abandon branch of ``apb_bridge`` is no
longer reached, because a ``presetn`` now keeps the request for two or three
``pclk`` edges, and the term of ``core_hold`` that waits for the request to
drop is never true, because the request drops at the edge of the PSLVERR.

9 Release 1.1
=============

The testbench of release 1.1 is ``tb/dpll_array_tb.sv`` with
``eco/tb.patch`` applied (``make eco-sources``), run by ``make eco-bench``
and ``make eco-function`` under ``signoff/dpll_array_eco.toml``. The bench
of release 1.0 still runs unchanged on the RTL of release 1.0. The
scoreboard models LOCK_LOST exactly, with the same known and unknown bits
as the other W1C registers, so every read of offset 0x034 in every run is
checked, and the interrupt check includes the lock-lost class. The directed
cases of interface section 3.7 are carried by the runs below.

==========  ==========================================================================
Run         Lock-loss checks
==========  ==========================================================================
registers   IRQ_MASK bit 4 written and read back; CONFIG revision 1, ID unchanged;
            0x034 OKAY on every engine page; 0x038, 0x03C, 0x040, 0x3FC, 0x400 and
            0x7FC with PSLVERR, reading zero; the RAM window edges
lock_hits   window and hit-limit falls in their cycles on every engine; a fall while
            the bit is set; a hit below the limit; irq under masks 0, 0x0F and 0x10;
            a clear in the set cycle and one cycle later
errors      a disable against a window fall written in ``w`` and one due in ``w + 1``
loss        the loss cycle; updates done at the tick, 10 and 11 cycles before the
            loss; the second tick in ``w - 1``, ``w`` and ``w + 1``; unlocked losses
core_reset  LOCK_LOST set before each reset in traffic, cleared after it, and read
            in the first transfers after it
apb_reset   LOCK_LOST read set after every ``presetn`` pulse
traffic     falls during register writes; disables of locked references
vectors     LOCK_LOST of each case against the falls of the vectors' lock bits
==========  ==========================================================================

The reference model's words carry a ``lock_lost`` field, and the vector run
compares it with the hardware; the vector files are unchanged. On the
configuration of release 1.1 (``make eco-function``) the runs reach 99.7%
of lines and 99.2% of branches, and the mutant check catches 28 of 30
mutants over all modules and 20 of 20 in control logic. The survivors are
apb_bridge mutant 6 of section 8 and a propagate term of the first
integrator's adder (``sat_accumulator``, ``propagate_level[235]`` stuck at
1, mutant 26), which no run reaches; no test for it has been written yet.
On the first RTL patch, which put LOCK_LOST inside the read multiplexer,
draws with seeds 1 to 3 caught every mutant of the new logic, and so did 21
mutants of it made by hand. Neither was repeated on the patch that the
release takes, whose lock-loss logic is the same and whose read term is
ORed in after the multiplexer.

The bench of release 1.1 has these known gaps. Egress words around a
disable are accepted whether or not they appear, as in release 1.0. A
register write still in flight when a loss of the same reference takes
effect is not modelled, and no run combines the two. A fall written in
``w`` that also meets a loss, and an APB reset whose clear the core had
already taken, have no directed test.
