.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ============================================================================

==========================
Design review of the plan
==========================

1 Method
========

The plan was reviewed against the requirements before design work. Each
finding below was shown with a concrete failing case, and the plan was fixed
before the RTL was written. A second review of the plan added the cases in
section 3. Runs named ``test=NAME`` are testbench runs (``tb/dpll_array_tb.sv``).
Runs of the flow and of sign-off are named by their make target.

2 First review
==============

The findings of the first review are listed below.

=====  ========  ===============================================================  ====================================================================  =================================================
ID     Severity  Failing case                                                     Fix                                                                   Covered by
=====  ========  ===============================================================  ====================================================================  =================================================
DR-1   serious   An update that writes back in the next slot never writes on an   Every access is timed from its own start: reads in cycles 0 to        test=schedule, vectors schedule_offsets (second
                 idle engine, and a start 9 to 14 cycles after the last reads     3, write-back in 12 to 14. Starts only at +8 or at +15 and            sample at each offset 8 to 15), checked against
                 the state RAM while the previous update writes it.               later; a sample pending at +9 to +14 waits for +15.                   the model
DR-2   serious   History reads in cycles 0 and 1 need pointers held in S0 to S2,  S0 holds P and both history pointers and is read first; history       test=vectors, history_1mhz and history_8khz
                 which are read only in cycles 1 to 3.                            reads in cycles 2 and 3, history write in 12.                         (entries and spread over several sweeps)
DR-3   serious   With F at zero after reset the second update sees a whole        A nominal frequency word per reference loads I1 and P on the          test=vectors acquire_1mhz and frequency_step;
                 period of error, is a phase hit, and the loop never acquires.    first update, which emits no word. The jump detector is armed         test=lock_hits
                                                                                  only while locked, and H consecutive hits clear lock.
DR-4   serious   A 32-bit entry of the 40-bit F wraps above 2^16 units (an 8 kHz  Entries hold F[39:8] (24.8); spread and threshold in those            test=vectors, history_8khz and history_1mhz
                 reference), so spread and holdover-ready are wrong.              units.
DR-5   serious   A 64-bit coefficient word written as two halves about 200 ns     The low half is staged and the high-half write commits all 64         test=registers (an update lands between the two
                 apart is used half new by an update in between.                  bits in one SRAM write; reads latch the high half.                    halves of a gain change during traffic)
DR-6   minor     A 33-valued thermometer code in 5 bits reads all-ones as 0, 32   Fine code 0 to 32 in 6 bits, timestamp as a true add modulo           test=vectors decode_bubbles (all-ones, all-zeros,
                 units early, which is a false phase hit.                         2^29.                                                                 a bubble at each tap)
DR-7   serious   presetn during a transfer leaves the core half busy; its late    The APB half requests only with acknowledge low; the core half        test=apb_reset, test=core_reset (each reset at
                 acknowledge completes the next transfer OKAY without doing it.   abandons a request that falls before its acknowledge and waits        minimum length in each cycle of a transfer, then a
                 A short core reset opens the same hole the other way.            for request low after its reset; the core reset is stretched          transfer in the first cycle after it)
                                                                                  into pclk until the request drops.
DR-8   serious   Clock groups remove the crossing bound that sign-off requires,   set_max_delay -ignore_clock_latency with set_false_path -hold         signoff timing in func and shift at the fast
                 and in shift the clk-to-pclk chain crossings fail hold at the    on the crossings, no clock groups; hold repair under the shift        corner; signoff constrained check
                 fast corner because the flow never repairs them.                 constraints after the clock tree.
DR-9   serious   A locked reference that stops, or is disabled, gets no more      A loss-of-reference tick per engine; two ticks without an             test=loss, test=errors
                 updates, so lock and holdover-ready stay set with no interrupt.  update clear lock and set LOSS and the interrupt; a disable
                                                                                  clears lock at once.
DR-10  minor     The first sweeps after initialization judge entries never        Completed entries are counted since initialization, and               test=lock_hits, vectors holdover_constant
                 written since reset, so holdover-ready is random.                holdover-ready stays low until 32.
DR-11  serious   The platform's Metal5 tracks are at 0.48 um, so a reservation    The reservation is read from the block's own Metal5 track grid        manufacturability report on the final database,
                 computed at 0.42 um blocks 43% of Metal5 while the true every-   in the database; Metal5 tracks at 0.42 um; die origin on that         and its negative test with a planted wire
                 fourth tracks stay open and the report reads zero.               grid.
DR-12  serious   The stock abstract obstructs all of Metal5 over the block, so    The hand-off LEF leaves the reserved tracks open and a script         LEF check in make signoff, and its negative test
                 the chip gets no reserved track.                                 checks the delivered LEF.                                             on a bloated LEF
DR-13  minor     The standard-cell area was underestimated: scan flops with       Estimate restated as 0.72 mm2; the outline is set from the            cell area and utilization of the first placement
                 padding alone need about 0.5 mm2.                                measured area at RTL freeze.                                          (runs/)
DR-14  minor     The 512x32 read leaves 1.3 ns, not 1.6; a late SRAM clock        Each SRAM clock pin and its capture flops on one branch of the        routed timing of the SRAM read paths; the skew
                 within the 0.6 ns skew limit would use it up.                    register tree, within 0.2 ns.                                         script
DR-15  minor     Rail-to-TopMetal1 stacks collide with reserved tracks at about   Straps on Metal5 and TopMetal1 only; a colliding stack jogs on        grid check (scripts/check_grid.py) and the
                 half the rails; Metal4 straps would take the trunk layer.        Metal4 inside the TopMetal1 footprint to the nearest clear            manufacturability report
                                                                                  Metal5 position.
DR-16  minor     clk and pclk pins on Metal2 make the root nets trunk segments    clk and pclk pins on Metal4.                                          manufacturability report; scripts/check_floorplan.py
                 off Metal4 and Metal5.
=====  ========  ===============================================================  ====================================================================  =================================================

3 Second review
===============

The cases of the second review are listed below. Each held for the plan, and
each fix is part of the specification.

=====  ========  ===============================================================  ====================================================================  =================================================
ID     Severity  Failing case                                                     Fix                                                                   Covered by
=====  ========  ===============================================================  ====================================================================  =================================================
R2-1   serious   A reference that returns after a loss, or is enabled again,      Loss and disable clear the reference's state-valid flag, so the       test=loss (return after loss; disable and enable
                 compares its first sample with a stale phase; the clipped error  next sample takes the first-update path with the nominal word.        with a new nominal word)
                 winds up both integrators for thousands of updates.
R2-2   serious   With lock lost at the first update outside the window, the       The lock-window rule applies only to updates that are not phase       test=vectors phase_hit; test=lock_hits
                 first phase hit clears lock, so the next on-time sample is no    hits. While locked, a hit clears lock only through the
                 longer a hit and its error reaches the integrators.              consecutive-hit limit.
R2-3   serious   A reset of one side clears the handshake payload while the       The address, write, write-data and read-data holding registers        test=core_reset, test=apb_reset (reset in each
                 other side captures it; a core write can land on a partly        have no reset and are loaded only while the handshake is idle.        cycle of a transfer); four-state gate simulation
                 cleared address.
R2-4   serious   Truncating F[39:8] >> k before averaging gives a constant word   The update's number within the entry is added before the shift,       test=vectors holdover_constant (k = 8, F[39:8] =
                 entries up to 2^k - 1 LSB low and a false spread.                so a constant word averages exactly.                                  942,079); model checks for every k
R2-5   serious   An update already running when its reference is disabled sets    A disable or loss drops the pending sample and cancels the            test=errors (disable with an update in flight and
                 lock again, and a pending sample does the same later.            update in flight, which then sets no flag, status or SRAM word.       with a sample pending)
R2-6   minor     A Metal5 clock trunk on the track next to a reserved one loses   Metal5 trunks use only the middle track of each free group of         manufacturability report (spacing measured with
                 double spacing once the chip routes on the reserved track.       three, and the report treats every reserved track as occupied.        every reserved track taken as occupied)
=====  ========  ===============================================================  ====================================================================  =================================================

4 Status on the released layout
===============================

The layout findings were first checked on the first routed layout (run
R06), where count (a) of the manufacturability report was still open. They
are checked again below on the released layout of release 1.0 (run R15, its
sign-off run and ``make own-final``). The function findings are covered by
the bench runs above, which pass on the RTL and on the final netlist.

=====  ==================================================================  ==================================================================
ID     Result on run R06                                                   Result on run R15 (release 1.0)
=====  ==================================================================  ==================================================================
DR-8   Hold met in func and shift at every corner (worst +0.023 ns,        Hold met in func and shift at every corner (worst +0.026 ns, fast);
       fast); constrained check clean                                      constrained check 19 of 19
DR-11  Manufacturability count (c) = 0 on the final database; the          Count (c) = 0 on the final database; the planted wire fails it
       planted wire fails it
DR-12  Hand-off LEF leaves 792 of 792 reserved tracks open; the bloated    792 of 792 reserved tracks open; the bloated LEF fails the check
       LEF fails the check
DR-13  983,980 um2 of cells routed; outline at 52% recomputed in the       962,508 um2 of cells, 59.1% utilization routed
       README
DR-14  SRAM to capture-flop skew 0.098 ns; the state RAM's write data      SRAM to capture-flop skew 0.074 ns at worst; every SRAM path meets
       misses setup by 0.417 ns                                            setup (worst path of the block +0.056 ns)
DR-15  Grid check passes; count (c) = 0                                    Grid check and grid current pass; count (c) = 0
DR-16  Clock pins on Metal4; count (a) = 5,302 from trunk wire below       Clock pins on Metal4; count (a) = 0 (1,487 trunk nets, every shape
       Metal4 elsewhere, open                                              on Metal4 or Metal5 at double spacing)
R2-6   Trunk spacing count 0; the trunk-layer part of (a) is open          Trunk spacing count 0; count (a) = 0
=====  ==================================================================  ==================================================================

The same findings on release 1.0.1's layout (run R29, its sign-off run
and ``make own-final``): hold met in func and shift at every corner (worst
+0.031 ns, fast) and constrained check 19 of 19 (DR-8); counts (a), (b)
and (c) 0 on the final database, with 2,095 trunk nets and every trunk
shape on Metal4 or Metal5 at double spacing (DR-11, DR-16, R2-6); 792 of
792 reserved tracks open in the hand-off LEF, whose bloated copy fails the
check (DR-12); 988,730 um2 of cells, 60.1% utilization routed (DR-13);
SRAM to capture-flop skew 0.077 ns at worst and every SRAM path meets
setup (worst path of the block +0.049 ns, DR-14); grid check and grid
current pass (DR-15).

5 Review of release 1.1
=======================

The lock-loss change of release 1.1 (``doc/interface.rst`` section 3.7,
``doc/specification.rst`` section 3.10) was reviewed before its RTL, against
the requirements and the changed sections only. Each finding below came with
a worked case, and the specification was fixed before the RTL patch was
written. Runs named ``test=NAME`` are runs of the patched testbench
(``eco/tb.patch``) under ``signoff/dpll_array_eco.toml``.

=====  ========  ===============================================================  ====================================================================  =================================================
ID     Severity  Failing case                                                     Fix                                                                   Covered by
=====  ========  ===============================================================  ====================================================================  =================================================
S-1    serious   A window fall written in the disable's cycle ``w`` while the     A loss that finds r disabled sets no bit, but a fall that an update   test=errors (fall written in ``w``, fall due in
                 second tick also falls in ``w``: one row sets LOCK_LOST,         wrote in ``w`` or earlier still does. An update is cancelled from     ``w + 1``); test=loss (second tick in ``w - 1``,
                 another says it is not set.                                      the earlier of ``d`` and ``w + 1``.                                   ``w`` and ``w + 1``)
S-2    serious   "Lands" and the flag timing of a disable were undefined, so a    A write lands in ``w`` when the register reads new from ``w + 1``.    test=errors, test=loss (LOCK and the lock pin in
                 loss in ``w + 1`` was set by one rule and not by another.        After a disable the flags read zero from ``w + 2`` and the lock pin   each cycle around the disable)
                                                                                  falls in ``w + 3``. A loss sets the bit only on an enabled
                                                                                  reference.
S-3    serious   LOSS had no set cycle, so a clear that lands in ``d`` had two    LOSS reads one from ``d``, and the tick's cycle is its set cycle.     test=loss (exact loss cycle)
                 outcomes.
S-4    serious   A locked reference whose lock count is below a raised L: is the  The lock flag is set when lock count' >= L and is otherwise kept.     test=lock_hits; test=traffic (L written during
                 flag kept, or is it a window fall that sets LOCK_LOST?                                                                                 updates)
S-5    serious   Release 1.0 firmware that writes ones to IRQ_MASK bit 4 gets a   Software writes zero to unlisted fields. Firmware that does not read  test=registers (IRQ_MASK bit 4 read back);
                 lock-loss interrupt on 1.1 that it never clears.                 the revision field must write zero to bit 4.                          integration notes section 10
S-6    minor     "A phase hit below the limit sets nothing" contradicts the hit   The hit sets its EVENT bit and no LOCK_LOST bit.                      test=lock_hits (hit below the limit)
                 bit of section 3.4.
S-7    minor     LOCK is not equal to ``lock_vector`` in the cycle of a fall.     ``lock_vector`` follows LOCK one cycle later.                         test=lock_hits, test=loss (lock pin one cycle
                                                                                                                                                        after LOCK)
S-8    minor     "A fall in the cycle in which a clear lands" can mean the write  The row names the set cycle.                                          test=lock_hits (clear in the set cycle and one
                 cycle or the first cycle in which LOCK reads zero.                                                                                     cycle later)
S-9    minor     "Loss as for a disable" reads as a loss never setting the bit.   The loss row names LOSS and LOCK_LOST.                                test=loss, test=cancel
S-10   minor     An APB reset with a clear already taken by the core: the bit     The reset itself neither sets nor clears the bit, and a clear         test=apb_reset (bit read set after each pulse);
                 clears, although the text says neither set nor cleared.          already taken may still take effect.                                  the taken clear has no directed test
=====  ========  ===============================================================  ====================================================================  =================================================

The plan of the ECO was reviewed as well. Its cases are listed below, and
the plan carries each fix.

=====  ========  ===============================================================  ====================================================================  =================================================
ID     Severity  Failing case                                                     Fix                                                                   Covered by
=====  ========  ===============================================================  ====================================================================  =================================================
E-1    serious   A new flop that synthesis leaves ungated, on a gated leaf, sees  Each new flop joins a leaf below the same gate as in the              signoff equiv on the ECO netlist; test=lock_hits
                 an edge only when that gate opens, so a window fall is never     resynthesized netlist. Every new flop of this change is ungated and   (window cause) in its gate simulation
                 latched and equiv fails.                                         joins an ungated leaf.
E-2    serious   A repair round legalizes with no cell locked and may split       The ECO places with every released cell locked and splits no leaf. A  signoff frozen (placement, clock_tree)
                 leaves, so released cells move.                                  repair round of its own runs only if a miss calls for it, with
                                                                                  every released cell locked, the clock nets dont-touch and
                                                                                  released cells put back to their size (``flow/eco_repair.tcl``;
                                                                                  runs R17 and R18d: 0 cells moved or resized).
E-3    serious   The ECO configuration needs a locked limits file of its own      ``signoff/dpll_array_eco.limits.toml`` is copied from the lock.       signoff lock
                 name.
E-4    serious   The router also moves neighbours and trunks, so a nets_rerouted  The goal is set from a trial route of the ECO on the released         signoff goals (nets_rerouted)
                 goal set from the changed nets alone is missed.                  database.
E-5    minor     A loss or a fall in the cycle of a disable write.                The specification settles each case (interface section 3.7).          test=errors, test=loss
E-6    minor     0x038 to 0x7FF must stay unmapped, and the RAM windows           Only offset 0x034 joins the register decode.                          test=registers (0x034, 0x038, 0x03C, 0x040,
                 unchanged.                                                                                                                             0x3FC, 0x400, 0x7FC, RAM window edges)
E-7    minor     A scan cut between pclk flops or between synchronizer stages     New flops are cut only into links between two ``clk`` flops, never    scripts/check_scan.py and signoff crossings on
                 adds a clock change without a lockup latch, or breaks the        after a synchronizer's first stage.                                   the ECO netlist
                 crossing.
=====  ========  ===============================================================  ====================================================================  =================================================

6 Review of the reset synchronization
=====================================

Both resets were asserted asynchronously in release 1.0, so a core reset
falling late in a write-back cycle could change an SRAM's address while its
enable was high, and the APB response could mix old, new and cleared bits.
The change samples each reset for assertion as well as release
(``doc/interface.rst`` section 5). It was reviewed against the requirements,
the changed sections and the RTL, with gate-level cases on the placed
database of trial R25. The findings are listed below.

=====  ========  ===============================================================  ====================================================================  =================================================
ID     Severity  Failing case                                                     Fix                                                                   Covered by
=====  ========  ===============================================================  ====================================================================  =================================================
X-1    serious   The egress, ``lock_vector`` and ``irq`` registers still cleared  These registers clear synchronously on the synchronized reset, so     signoff timing (output budgets); test=core_reset
                 asynchronously from the synchronized reset. At the slow corner   the pins change one edge after the core enters reset through timed
                 ``lock_vector`` fell 5.6 ns after the entry edge, 1.9 ns past    paths.
                 its 4.8 ns output budget.
X-2    minor     The APB outputs also clear through the clear arcs after the      The clear-arc path to the APB outputs is held to their budget by      ``make reset-timing`` (reset_outputs lines) on the
                 APB slave's entry edge, which no sign-off check times.           the project's own reset timing check.                                 final database
X-3    minor     Nothing shows that an SRAM input or a kept register is stable    ``scripts/reset_timing.tcl`` times hold through the clear arcs at     ``make reset-timing`` in ``make own-final``, and
                 at the entry edge, since static timing leaves the clear arcs     the entry edge and checks that every SRAM enable reads 0 with the     ``tests/reset_timing_negative.sh``
                 out, and in zero-delay simulation the enable gating is           reset low.
                 redundant.
X-4    minor     After ``rst_n`` rises, the core half must leave its wait for a   No fix needed: the core half is ready 43.5 ns after the rise at the   test=core_reset (transfer in the first cycle after
                 low request before the APB half can raise one. The margin is     latest, and the first new request reaches it 48.7 ns after.           the reset)
                 about 5 ns at the specified frequencies.
=====  ========  ===============================================================  ====================================================================  =================================================

The review found these sound: the entry and exit edges of each side against
the RTL; a runt on ``acknowledge`` at the core's entry edge, which the APB
side may catch but which then meets its own view of the reset first, so the
transfer ends with PSLVERR; a write-back cut at cycle 12, 13 or 14, after
which the reference's first update rebuilds its state; 40 ns resets, which
every synchronizer samples low at least once; the crossing and scan rules of
the first stages; and the four-state check on the RTL and the synthesized
netlist.
