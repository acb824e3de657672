.. ============================================================================
.. interface.rst
.. Ports, registers and transfer rules of dpll_array
.. ============================================================================

=====================================
Hartberg-DPLL interface specification
=====================================

1 Ports
=======

The block has one core clock domain (``clk``) and one register clock domain
(``pclk``). Vectors are packed, and lane ``e`` of an ingress or egress bus
occupies bits ``[w*e +: w]`` for a field of width ``w``. ``E`` is the top
parameter ``ENGINES`` (3 to 5, default 3). The ports are listed in the table
below.

=================  ====  =======  =======  =========================================
Port               Dir   Width    Clock    Function
=================  ====  =======  =======  =========================================
clk                in    1                 core clock, 115 MHz
rst_n              in    1        async    core reset, active low
pclk               in    1                 APB clock, 50 MHz, asynchronous to clk
presetn            in    1        async    APB reset, active low
ing_valid          in    E        clk      sample valid, one bit per lane
ing_index          in    4E       clk      reference index within the lane (0 to 11)
ing_coarse         in    24E      clk      coarse count
ing_thermo         in    32E      clk      thermometer fine code
egr_valid          out   E        clk      frequency word valid, one bit per lane
egr_index          out   4E       clk      reference index of the word
egr_freq           out   40E      clk      frequency word (24.16, unsigned)
lock_vector        out   12E      clk      lock flag, bit 12e+r for reference r of engine e
irq                out   1        clk      interrupt, level, active high
apb_psel           in    1        pclk     APB3 select
apb_penable        in    1        pclk     APB3 enable
apb_pwrite         in    1        pclk     APB3 write
apb_paddr          in    16       pclk     byte address
apb_pwdata         in    32       pclk     write data
apb_prdata         out   32       pclk     read data
apb_pready         out   1        pclk     transfer done
apb_pslverr        out   1        pclk     transfer error
test_mode          in    1        static   test mode (reset bypass, scan)
scan_en            in    1        clk      scan shift enable
scan_in            in    8        clk      scan chain inputs
scan_out           out   8        clk      scan chain outputs
=================  ====  =======  =======  =========================================

The block is specified at the frequencies of the port table. ``clk`` and
``pclk`` may run at any phase to each other, and ``pclk`` may stop while no
transfer is in progress.

Neither interface has backpressure. An ingress sample with its ``ing_valid``
bit high is taken at the rising ``clk`` edge at which it is presented. An
egress word is valid for exactly one cycle. ``test_mode`` and ``scan_en`` must
be low in functional operation. In the RTL ``scan_out`` is driven low and
``scan_in`` is unused, because the chains are stitched in the layout.

2 Ingress and egress
====================

2.1 Ingress sample
------------------

Each lane feeds one update engine. A sample carries the reference index, a
24-bit coarse count of ``clk`` cycles and a 32-tap thermometer code. Tap 0 is
the least significant bit, and a code with fine value ``f`` has taps 0 to
``f - 1`` set. The decoder first corrects bubbles with a three-tap majority
filter and then counts the ones of the filtered code::

    t[-1] = 1,  t[32] = 0
    filtered[i] = majority(t[i-1], t[i], t[i+1])          for i = 0 .. 31
    fine        = number of ones in filtered               (0 .. 32)
    T           = (32 * coarse + fine) mod 2^29

``T`` is the 29-bit reference timestamp. Its unit is 1/32 of a ``clk``
period (0.272 ns at 115 MHz), so a 1 MHz reference advances ``T`` by 3,680
units a period. A 24-bit coarse count and a fine count of 0 to 32 give the
29 bits. ``T`` wraps with the coarse count every 2^24 ``clk`` cycles, and the
phase error is taken modulo that range, so a wider field would add only bits
that the loop discards.

A sample presented in cycle ``p`` reaches the pending slots in cycle
``p + 3``, the cycle in which it would be written to its slot. It is handled
as follows:

- index 12 to 15: dropped, and the engine's BAD_INDEX status bit is set;
- reference disabled (ENABLE bit r reads zero in cycle ``p + 3``): dropped
  without any status;
- pending slot of that reference already full: the new sample is dropped and
  the reference's OVERRUN status bit is set;
- otherwise it is stored in the reference's pending slot.

BAD_INDEX or OVERRUN bit r then reads one from cycle ``p + 5``, so ``p + 4``
is its set cycle for the W1C rule. A slot that is picked for an update is
freed in the same cycle, so a sample that arrives in that cycle is stored
without an overrun.

2.2 Egress word
---------------

Every update except a reference's first after initialization emits one word
on the engine's lane: ``egr_valid`` high for one cycle with ``egr_index`` and
``egr_freq``. Words of one reference leave in the order of its samples. The
``lock_vector`` bits and ``irq`` are registered outputs that change at most
once a cycle.

2.3 Latency and throughput
--------------------------

A sample presented in cycle 0 to an idle engine whose last update started 15
or more cycles earlier gives its word in cycle 15 (``egr_valid`` is high in the
15th cycle after the one in which ``ing_valid`` was presented). The limit is
20 cycles. A busy engine starts one update every 8 cycles, which gives
14.375 M updates/s against the 12 M/s that 12 references at 1 MHz need.

3 Register map
==============

All registers are 32 bits wide and word aligned; ``apb_paddr[1:0]`` is
ignored. The register space is split into a global page and one 8 KB page per
engine, as the table below shows.

========================  ==============================================
Address                   Contents
========================  ==============================================
0x0000 to 0x000B          global registers
0x2000 * (e+1) + 0x000    engine e registers (0x000 to 0x037)
0x2000 * (e+1) + 0x800    engine e state RAM, 256 words of 64 bits
0x2000 * (e+1) + 0x1000   engine e history RAM, 512 words of 32 bits
========================  ==============================================

Every other address, and every page of an engine at or above ``ENGINES``,
is unmapped. An access to an unmapped address ends with PSLVERR, reads zero
and changes nothing.

3.1 Global registers
--------------------

The global registers are listed below.

=======  ==========  ====  ============================================
Offset   Name        Type  Function
=======  ==========  ====  ============================================
0x0000   ID          RO    0x48445031
0x0004   CONFIG      RO    [3:0] ENGINES, [11:4] references per engine (12),
                           [15:12] revision
0x0008   IRQ_STATUS  RO    [E-1:0] interrupt pending, one bit per engine
=======  ==========  ====  ============================================

The revision field reads 0 in releases 1.0 and 1.0.1, and 1 in release 1.1.
Firmware reads it to learn whether the LOCK_LOST register and IRQ_MASK bit 4
exist (new in release 1.1). ID is the same in every release. Firmware that does not
read the revision field must write zero to IRQ_MASK bit 4, or a lock loss
raises an interrupt that it never clears.

3.2 Engine registers
--------------------

Offsets are from the engine's page. Fields not listed read zero and ignore
writes, and software writes them as zero, so that a later revision can give
them a function. W1C bits are cleared by writing one. A W1C bit that an event sets in
the cycle that software clears it stays set. All fields reset to zero on a
core reset.

=======  ===============  ====  ==============================================================
Offset   Name             Type  Fields
=======  ===============  ====  ==============================================================
0x000    ENABLE           RW    [11:0] reference enable
0x004    LOCK_WINDOW      RW    [15:0] lock window W, in timestamp units
0x008    JUMP             RW    [15:0] jump threshold J, in timestamp units
0x00C    COUNTS           RW    [3:0] lock count L, [11:8] hit limit H
0x010    HISTORY          RW    [3:0] history shift k (0 to 8), [31:16] holdover threshold Q
0x014    LOSS_TICK        RW    [23:0] loss-of-reference tick period, in clk cycles (0 = off)
0x018    LOCK             RO    [11:0] lock flags (this engine's lock_vector bits follow one cycle later)
0x01C    HOLDOVER         RO    [11:0] holdover-ready flags
0x020    VALID            RO    [11:0] state-valid flags
0x024    LOSS             W1C   [11:0] loss of reference
0x028    OVERRUN          W1C   [11:0] sample overrun
0x02C    EVENT            W1C   [11:0] phase hit, [16] bad index
0x030    IRQ_MASK         RW    [0] loss, [1] overrun, [2] phase hit, [3] bad index, [4] lock lost
0x034    LOCK_LOST        W1C   [11:0] lock lost (new in release 1.1, section 3.7)
=======  ===============  ====  ==============================================================

Writes of ``k`` above 8 store 8. The engine's interrupt is pending while any
set bit of LOSS, OVERRUN, EVENT or LOCK_LOST has its class enabled in
IRQ_MASK, and ``irq`` is the OR of all engines' pending bits, registered once.
In releases 1.0 and 1.0.1, IRQ_MASK bit 4 reads zero and ignores writes, and
offset 0x034 is unmapped.

3.3 State RAM
-------------

The state RAM holds 16 words of 64 bits for each reference, at word address
``{reference[3:0], word[3:0]}``. A 64-bit word is reached as two 32-bit halves:
byte offset ``0x800 + 8 * address`` is the low half and ``+ 4`` the high half.
The words of one reference are listed below.

====  ============  =====================================================================
Word  Name          Contents
====  ============  =====================================================================
0     S0            [47:0] P, [52:48] build entry, [57:53] sweep entry, [63:58] completed entries
1     COEFFICIENTS  [15:0] Kp, [31:16] Ki, [47:32] Ki2 (signed), [52:48] Sp, [57:53] Si, [62:58] Si2
2     S1            [47:0] I1 (signed), [55:48] entry sample count n, [59:56] lock count, [63:60] hit count
3     S2            [47:0] I2 (signed), [63:48] spread
4     NOMINAL       [39:0] nominal frequency word (24.16)
5-15  unused        plain storage, no function
====  ============  =====================================================================

Words 0, 2 and 3 are the loop state. Bits that the table does not name are
stored and read back but have no function.

Reading a low half reads all 64 bits from the SRAM, returns the low 32 and
latches the high 32 in the engine's read latch. Reading a high half returns
the read latch and does not access the SRAM. Writing a low half stores it in
the engine's write stage. Writing a high half writes the high half and the
write stage to the SRAM in one 64-bit write. So a coefficient word is never
used half old and half new, and a 64-bit read is never torn. A high-half
write without a preceding low-half write uses whatever the write stage holds.
The read latch and the write stage have no reset, so a core reset keeps them.

3.4 History RAM
---------------

The history RAM holds 32 entries of 32 bits for each reference, at word
address ``{reference[3:0], entry[4:0]}`` and byte offset
``0x1000 + 4 * address``. An entry is an average of ``F[39:8]`` (24.8).

3.5 Conflicts on one address or resource
----------------------------------------

The outcome of each case where requests meet is listed below.

=====================================================  ===============================================================
Case                                                   Outcome
=====================================================  ===============================================================
APB and an update want the same SRAM in one cycle      The update has the SRAM. The APB access waits for a free SRAM
                                                       cycle, at most 8 cycles on a busy engine (slot cycle 7 for the
                                                       state RAM, slot cycles 0, 1, 5, 6 and 7 for the history RAM).
APB reads a state word that an update is rewriting     The read returns the word from before or after the write-back;
                                                       the order is free, and the two halves always come from one
                                                       SRAM read.
APB writes a state word (0, 2, 3) or a history entry   The write ends with PSLVERR and changes nothing. For a state
of an enabled reference                                word either half is refused, and neither half changes the
                                                       write stage.
APB writes a state word or history entry of a          The write takes effect. An update of that reference still in
disabled reference                                     flight was cancelled by the disable, so it cannot overwrite it.
APB writes COEFFICIENTS or NOMINAL during traffic      The write takes effect at the first update of that reference
                                                       whose SRAM read of the word (cycle 1 for COEFFICIENTS, cycle 2
                                                       for NOMINAL) comes after the write. NOMINAL is read only by a
                                                       reference's first update after initialization.
Event sets a W1C bit in the cycle software clears it   The bit stays set. Section 3.7 gives the set cycle of
                                                       LOCK_LOST. The EVENT hit bit of an update that starts in
                                                       cycle ``s`` reads one from ``s + 12``, and ``s + 11`` is its
                                                       set cycle.
Software clears ENABLE bit r while an update of r is   Lock, holdover-ready and state-valid of r clear in the cycle
in flight or a sample of r is pending                  after the write lands (section 3.7). The pending sample is
                                                       dropped and the update in flight is cancelled: it emits no
                                                       further word and changes no SRAM word, flag or status.
Loss of reference while an update of r is in flight    As for a disable, except that LOSS bit r is set, and LOCK_LOST
                                                       bit r as section 3.7 gives. Section 3.6 gives the cycles.
Loss of reference in the cycle in which r's pending    The sample is dropped and r is not picked, so another eligible
sample would be picked or a sample of r is written     reference can be picked in that cycle. A sample written to the
to its slot                                            slot in that cycle is dropped without OVERRUN.
Two samples of one reference before the first is       The second is dropped and OVERRUN bit r is set.
picked
Software writes an engine register (W, J, L, H, k, Q)  Each update takes each field as the register holds it in one
while updates are in flight                            cycle of the update: W and J in cycle 3, k in cycle 4, L and H
                                                       in cycle 5, Q in cycle 10. The write lands in one ``clk`` cycle
                                                       of its transfer, so an update in flight takes the old or the
                                                       new value of each field, and once one update has taken the
                                                       new value every later update takes it too. A HISTORY write can
                                                       give one update the old k and the new Q.
=====================================================  ===============================================================

3.6 Loss of reference timing
----------------------------

A loss takes effect in cycle ``d``, the cycle after the second tick, and the
reference's ``lock_vector`` bit falls in cycle ``d + 2``. LOSS bit r is set
at the second tick if r is enabled in the tick's cycle. It reads one from
cycle ``d``, and the tick's cycle is its set cycle for the W1C rule. An update of the
reference whose flags are updated (cycle 11) in the tick's cycle or earlier
clears the tick count first, so it prevents the loss. In cycle ``d`` the
reference is not picked, and a sample written to its pending slot is dropped.
A sample written in cycle ``d + 1`` is kept and starts the loop again from
its first update. An update of the reference that started in cycle ``s`` ends
as the table below shows.

=========  ===========  ================================  ==============  ==========================
d - s      Egress word  Flags                             EVENT hit bit   State words, history entry
=========  ===========  ================================  ==============  ==========================
0          not started  not started                       not started     not started
1 to 9     none         not updated                       not set         not written
10         leaves       not updated                       not set         not written
11         leaves       updated in cycle ``d``, then      set on a hit    not written
                        cleared
=========  ===========  ================================  ==============  ==========================

3.7 Lock-loss status (new in release 1.1)
-----------------------------------------

LOCK_LOST bit r is set when the lock flag of reference r falls through the
lock window rule (specification section 3.6), through the hit limit (section
3.4) or through a loss of reference (section 3.8). A disable of r (section
3.9) and a core reset never set it, and a core reset clears it. The bit is
set at the same ``clk`` edge at which the lock flag clears, so it reads one
from the first cycle in which LOCK bit r reads zero, and ``lock_vector`` bit
r falls one cycle later. The set cycle of the W1C rule is the last cycle in
which LOCK bit r still reads one: a clear that lands in that cycle leaves the
bit set, and a clear that lands one cycle later clears it.

For an update that starts in cycle ``s``, a fall is written in cycle
``s + 10`` and LOCK_LOST r reads one from cycle ``s + 11``. For a loss that
takes effect in cycle ``d`` (section 3.6), LOCK_LOST r reads one from cycle
``d + 1`` if r is enabled in cycle ``d`` and LOCK r reads one in that cycle.

A register write lands in cycle ``w`` when the register reads its new value
from cycle ``w + 1``. After a write of ENABLE that clears bit r lands in
cycle ``w``, ENABLE bit r reads zero from ``w + 1``, the flags of r clear in
``w + 1`` and read zero from ``w + 2``, and ``lock_vector`` bit r falls in
``w + 3``. When a loss and a disable meet one update, the update is
cancelled from the earlier of cycles ``d`` and ``w + 1``. The cases in which
a fall meets another event of the same reference are listed below. ``t`` is
the cycle of the second tick, so ``d = t + 1``.

==================================  ==================================================================
Case                                Outcome
==================================  ==================================================================
Window or hit-limit fall written    The disable has not cancelled the update yet. Unless a loss takes
in cycle ``w``                      effect in ``w``, LOCK_LOST r reads one from ``w + 1``, and the
                                    disable clears the other flags in ``w + 1``.
Window or hit-limit fall due in     The update is cancelled by the disable and writes no flag. The
``w + 1`` or later                  lock flag falls through the disable, and LOCK_LOST r is not set.
Second tick in cycle ``w``          LOSS r is set, since r is still enabled in the tick's cycle. The
                                    loss sets no LOCK_LOST bit, because r is disabled in cycle ``d``,
                                    and the fall is the disable's. A fall that an update of r wrote in
                                    cycle ``w`` or earlier still sets it.
Second tick in cycle ``w - 1``      The loss has taken effect before the disable lands. LOSS r is set,
(``d = w``)                         and LOCK_LOST r reads one from ``d + 1`` if LOCK r reads one in
                                    ``d``.
Second tick in cycle ``w + 1`` or   No loss: r is disabled and counts no ticks. LOCK_LOST r is not
later                               set.
Update of r whose flags read new    The update clears the tick count, so no loss follows. LOCK_LOST r
in ``t`` or earlier                 is set only if that update's own flag write is a fall.
Update of r whose flags read new    The loss still takes effect in ``d``. If the update's write is a
in ``d`` (``d - s = 11``)           fall, LOCK_LOST r reads one from ``d``. Otherwise, if LOCK r reads
                                    one in ``d`` (kept or just set by the update), the loss clears it
                                    and LOCK_LOST r reads one from ``d + 1``.
Update of r whose flag write is     The update is cancelled and writes no flag. LOCK_LOST r reads one
due in ``d`` (``d - s = 10``)       from ``d + 1`` if LOCK r, as before the update, reads one in
                                    ``d``.
Fall while LOCK_LOST r is already   The bit stays set. Falls are not counted.
set
Clear of r that lands in the set    The bit stays set.
cycle
Core reset (``rst_n`` low)          LOCK_LOST clears, and the lock flags that the reset clears set no
                                    bit. A read in the first transfer after the reset returns 0.
APB reset alone (``presetn`` low)   The reset neither sets nor clears LOCK_LOST, as for every core
                                    register. A clear that the core had already taken may still take
                                    effect (section 5).
==================================  ==================================================================

The first update of a reference after initialization never sets the bit,
because its lock flag is already clear. A phase hit below the hit limit keeps
the lock flag, so it sets no LOCK_LOST bit. Falls of several references in one
cycle set their bits together.

4 Register transfers
====================

APB3 transfers are taken in the access phase and may be extended with
``apb_pready`` low. Every register, RAM and global access crosses into the
core domain through a four-phase request and acknowledge handshake, so a
transfer takes about 10 ``pclk`` cycles. ``apb_pslverr`` is valid with
``apb_pready``. A transfer ends with PSLVERR when its address is unmapped,
when it writes a state word or history entry of an enabled reference, or
when it meets a core reset as section 5 gives. A read that ends with PSLVERR
returns zero.

A transfer may follow the previous one without an idle cycle, as APB3
allows. Transfers to one register, each started four or more ``pclk`` cycles
after the previous one ended, take one of two consecutive lengths, because
only the two synchronizers add a variable delay.

5 Resets
========

Each clock has its own reset. In functional mode every reset input is sampled
for assertion and for release by a two-flop synchronizer in each domain that
reads it, so each domain enters and leaves reset at one of its own clock
edges. The core reads ``rst_n`` on ``clk``. The APB slave reads ``presetn`` on
``pclk``, and it sees the core reset through its own synchronizer of ``rst_n``
on ``pclk``. In test mode the synchronizers are bypassed and the pins drive
the clears directly. The effects and minimum lengths are listed below.

=======  ==============  ==============================================================================
Reset    Minimum length  Effect
=======  ==============  ==============================================================================
rst_n    40 ns           Clears the ingress decoders, pending samples, the updates in flight, the
                         state-valid, lock, holdover and status flags, LOCK_LOST, the engine registers
                         and loss-of-reference timers, the core half of the handshake, egress and
                         ``irq``. SRAM contents, the write stage and the read latch are kept.
presetn  40 ns           Clears the APB slave and its half of the handshake. The core domain is not
                         touched. A transfer that the core had already taken may still complete in the
                         core, with its payload intact, but its response is not returned.
=======  ==============  ==============================================================================

The edges at which each side enters and leaves reset are listed below. Edges
are rising edges of the side's clock, counted from the change of the pin, and
whether the second or the third applies depends on how the synchronizer
resolves. A side's registers are cleared just after the edge at which it
enters reset, and they stay cleared up to and including the edge at which it
leaves reset. The registers of ``egr_valid``, ``egr_index``, ``egr_freq``,
``lock_vector`` and ``irq`` clear at the next ``clk`` edge, so these pins
keep the values loaded at the edge at which the core enters reset for one
more cycle.

=================================  =====  ==============================  ==============================
Side                               Clock  Enters reset after edge         Leaves reset after edge
=================================  =====  ==============================  ==============================
core                               clk    2 or 3 after ``rst_n`` falls    2 or 3 after ``rst_n`` rises
APB slave, its view of the core    pclk   2 or 3 after ``rst_n`` falls    2 or 3 after ``rst_n`` rises
APB slave                          pclk   2 or 3 after ``presetn`` falls  2 or 3 after ``presetn`` rises
=================================  =====  ==============================  ==============================

The APB slave also keeps seeing the core in reset until it has dropped the
request of a transfer that ended with PSLVERR.

Until the core enters reset it runs normally, so ingress samples can still be
taken, egress words can still leave and SRAM accesses proceed. The SRAM
enables and the loads of the write stage and the read latch are gated by the
synchronized reset, so the access or load at the edge at which the core
enters reset still takes place and none follows it. A core reset can
therefore cut the write-back of an update (cycles 12 to 14, specification
section 4.4) or an APB write to an SRAM. Each word that it was writing then
holds its old or its new value, and no other SRAM word changes.

A transfer ends with PSLVERR, and a read returns zero, if the APB slave sees
the core in reset at a ``pclk`` edge of its access phase before
``apb_pready`` is high. A transfer whose ``apb_pready`` is already high
completes with the response it has. A write that ends with PSLVERR this way
may still have taken effect in the core, if the core took it before entering
reset.

A reset is sampled, so it takes effect only while its clock runs. The
minimum lengths are counted with the clocks running. 40 ns is two ``pclk``
periods and more than four ``clk`` periods, so every synchronizer samples the
reset low at least once. ``clk`` must run continuously. ``pclk`` may stop only
while no transfer is in progress, and a ``presetn`` pulse that starts while
``pclk`` is stopped must be held low until ``pclk`` has run for 40 ns. A core
reset while ``pclk`` is stopped is seen by the core alone, which needs no
response because no transfer is in progress.

The rules for the first samples and transfers after each reset are:

- Ingress samples presented at the edge at which the core enters reset, at
  the edge at which it leaves reset and at every edge between are ignored. A
  sample presented at the next edge is taken.
- A transfer whose setup phase starts at the first ``pclk`` edge after
  ``rst_n`` rises is served or refused, as the synchronizer resolves. A
  transfer whose setup phase starts later is served.
- After ``presetn`` rises, a transfer may start in the first ``pclk`` cycle.
  It is served, with ``apb_pready`` held low until the APB slave has left
  reset and has seen the core's acknowledge low through its synchronizer.

The address, write data and read data holding registers of the handshake
have no reset. They are loaded only while the handshake is idle and are held
while it is busy, so a reset of one side can never change the payload that
the other side is capturing.
