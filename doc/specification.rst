.. ============================================================================
.. specification.rst
.. Function, pipeline and clocking of dpll_array
.. ============================================================================

====================================
Hartberg-DPLL array specification
====================================

1 Overview
==========

``dpll_array`` is the reference-monitor DPLL array of the network
synchronizer. It runs one digital PLL for each of its timing references, 12
on each update engine. Samples of a reference arrive as TDC codes on the
engine's ingress lane. They are decoded to 29-bit timestamps and compared with
a numeric DCO model. A PI loop filter with a second integrator gives a 40-bit
frequency word, which leaves on the engine's egress lane. Lock, phase-jump
and holdover-quality detectors drive a lock vector and an interrupt. Software
programs and observes the block through a 32-bit APB3 slave on its own clock.
The ports, registers and transfer rules are given in the interface
specification (``doc/interface.rst``).

The top parameter ``ENGINES`` (3 to 5) sets the number of engines, lanes and
references. It is 3 in this implementation, so the block serves 36
references with six SRAMs. The first synthesis of the full RTL gave 71,300
placed cells at four engines and 53,400 at three (runs R01 and R02), and the
sizing rule takes the engine count whose placed cells come nearest the
planned 32,000. The block is synthesized and laid
out flat on IHP SG13G2 in one level, with no hardened partition.

This specification describes release 1.0.1, built from the RTL in rtl/.
Sections marked new in release 1.1 describe the lock-loss event of the
deferred release 1.1, which release 1.0.1 does not have (``doc/closure.rst``
section 5 describes its ECO).

2 Units
=======

The RTL units are listed below. Each is one module in one file under rtl/.

==================  =========  ===================================================================
Unit                Instances  Function
==================  =========  ===================================================================
tdc_decode          E          input register, bubble filter, fine count, timestamp
sample_store        E          12 pending timestamps, drop rules, round-robin pick
update_engine       E          SRAM sequencer, phase detector, loop filter, detectors, history
loop_multiplier     E          signed 32 x 16 multiplier, two stages, one issue a cycle
sat_accumulator     2E         48-bit add with saturation, one cycle
state_ram           E          wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
history_ram         E          wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist
engine_regs         E          engine registers, loss-of-reference timer, status, APB access to the SRAMs
apb_slave           1          APB3 slave and APB half of the handshake, pclk domain
apb_bridge          1          core half of the handshake, register bus master
egress_formatter    1          lane output registers, lock vector, interrupt
clock_gate          many       wrapper of sg13g2_slgcp_1, test enable on scan_en
sync_2ff            many       two-flop synchronizer
reset_sync          3          reset synchronizer without a clear, test-mode bypass
dpll_array          1          top
==================  =========  ===================================================================

3 Loop arithmetic
=================

This section defines the update of one reference exactly. The Python
reference model (``model/dpll_model.py``) implements it bit for bit.

3.1 Number formats
------------------

All quantities are two's complement unless marked unsigned. ``sat_n(x)``
clamps ``x`` to the signed ``n``-bit range, ``clamp_u40(x)`` clamps it to
``0 .. 2^40 - 1``, and ``x >>> s`` is an arithmetic right shift (rounding
toward minus infinity). The formats are listed below.

=============  ======  ==========  ================================================
Quantity       Bits    Format      Meaning
=============  ======  ==========  ================================================
T              29      29.0 u      sample timestamp
P              48      32.16 u     DCO phase, the predicted timestamp of the edge
F              40      24.16 u     frequency word, timestamp units per period
e              32      16.16       phase error
I1, I2         48      32.16       integrators
Kp, Ki, Ki2    16      s16         gains
Sp, Si, Si2    5       u5          gain shifts (0 to 31)
=============  ======  ==========  ================================================

3.2 First update after initialization
-------------------------------------

A reference is initialized when its state-valid flag is clear. The flag is
cleared by a core reset, by clearing the reference's ENABLE bit and by a loss
of reference. The next update of such a reference sets::

    N  = NOMINAL[39:0]
    I1 = N,  I2 = 0,  P = (T * 2^16 + N) mod 2^48
    build entry = 0, sweep entry = 0, completed entries = 0, spread = 0
    n = 0, lock count = 0, hit count = 0

It sets the state-valid flag, clears the lock and holdover-ready flags and
emits no word.

3.3 Phase error
---------------

Every later update computes::

    d = (T * 2^16 - P) mod 2^45          taken as a signed 45-bit number
    e = sat_32(d)
    m = |e|                              unsigned, 0 .. 2^31

The difference is taken modulo the timestamp range (2^29 units), so ``P``
and ``T`` may wrap freely.

3.4 Phase hit
-------------

The jump detector is armed only while the reference is locked. An update with
the lock flag set and ``m > J * 2^16`` is a phase hit. On a hit::

    I1' = I1,  I2' = I2
    F   = clamp_u40(I1)
    P'  = (T * 2^16 + F) mod 2^48
    hit count' = hit count + 1

and the reference's EVENT hit bit is set. If ``hit count' >= H`` the lock flag
is cleared, and the lock count and hit count are set to zero. Otherwise the
lock flag and lock count are kept. A hit never clears lock through the lock
window rule.

3.5 Loop filter
---------------

An update that is not a phase hit computes::

    t2  = (Ki2 * e) >>> Si2              48-bit products
    t1  = (Ki  * e) >>> Si
    tp  = (Kp  * e) >>> Sp
    I2' = sat_48(I2 + t2)
    I1' = sat_48(I1 + t1 + I2')          one exact three-term sum, saturated once
    F   = clamp_u40(I1' + tp)
    P'  = (P + F) mod 2^48
    hit count' = 0

3.6 Lock detector
-----------------

On an update that is not a phase hit::

    if m <= W * 2^16:
        lock count' = min(lock count + 1, 15)
        lock flag set when lock count' >= L, otherwise kept
    else:
        lock count' = 0
        lock flag cleared

3.7 History and holdover quality
--------------------------------

Every update that emits a word also builds the reference's history. An entry
is the average of ``F[39:8]`` over ``2^k`` updates. The update's number
within the entry, ``n`` (0 to ``2^k - 1``), is added before the shift, so a
constant word averages exactly::

    f     = F[39:8]                                  32 bits, unsigned
    term  = (f + n) >> k                             33-bit sum
    entry = term                 if n = 0
          = old entry + term     otherwise           mod 2^32
    n'    = n + 1, or 0 with build entry' = build entry + 1 (mod 32)
            and completed' = min(completed + 1, 32) when n + 1 = 2^k

The entry is written to history address ``{reference, build entry}``.

The same update reads the entry at the sweep position and compares it with
``f``::

    delta  = |entry(sweep) - f|                      exact, then clamped to 16 bits
    spread'= max(spread, delta)  if sweep entry != build entry, else spread
    sweep entry' = sweep entry + 1 (mod 32)

When the sweep entry was 31 the sweep is complete. The holdover-ready flag is
then set to ``completed' = 32 and spread' <= Q``, and the spread restarts from
zero. The entry being built is left out of the sweep, and holdover-ready stays
low until 32 entries have been completed since initialization, so entries
never written since a reset cannot affect it.

With ``k = 0`` every update completes an entry, so the sweep position always
equals the entry being built and the spread stays zero. Holdover quality
therefore needs ``k`` of 1 or more. ``n`` is kept modulo 256, so lowering ``k``
while an entry is being built makes that entry accumulate until ``n`` wraps.
``k`` should be changed only while the reference is disabled.

3.8 Loss of reference
---------------------

Each engine has a tick counter that pulses every LOSS_TICK cycles. The
counter is held at zero while LOSS_TICK is zero, so no tick comes then. After
a write of a nonzero LOSS_TICK lands in cycle ``w``, the next tick comes in
one of cycles ``w + 1`` to ``w + LOSS_TICK``, and in ``w + LOSS_TICK`` when
the old value was zero. Each enabled reference with its state-valid flag set
counts ticks since its last completed update, up to 2. An update that
completes clears the count, and wins over a tick in the same cycle. At the
second tick the reference's lock and holdover-ready flags clear, its
state-valid flag clears, its pending sample is dropped, any update of it in
flight is cancelled, and LOSS bit r is set. Its next sample therefore
restarts the loop from the first-update rule.

3.9 Disable
-----------

Clearing ENABLE bit r clears the lock, holdover-ready and state-valid flags of
r in the next cycle, drops its pending sample and cancels any update of r in
flight. A cancelled update emits no word after the cancel and writes no SRAM
word, flag or status.

3.10 Lock-loss event (new in release 1.1)
-----------------------------------------

A lock-loss event of reference r occurs when its lock flag goes from set to
clear through one of three causes:

- an update outside the lock window (section 3.6);
- a phase hit that reaches the hit limit (section 3.4);
- a loss of reference (section 3.8).

The event sets LOCK_LOST bit r, which software clears by writing one, and
can raise the interrupt through IRQ_MASK bit 4. A disable (section 3.9) and a
core reset clear the lock flag without an event. When a disable and a loss
meet, the event follows the state of ENABLE in the cycle in which the loss
takes effect: a loss that finds r already disabled is taken as the
disable's. The interface specification (section 3.7) gives the cycles and
every case in which a fall meets another event.

4 Update schedule
=================

4.1 SRAM traffic of one update
------------------------------

An update of reference c that starts in cycle 0 uses the SRAMs in the cycles
below. Each access is timed from the start of its own update. Every SRAM
output is registered before any logic. The synchronized core reset gates the
macro enables, so the access at the edge at which the core enters reset still
takes place and none follows it.

======  =========================================  ======================================
Cycle   state RAM (256 x 64)                       history RAM (512 x 32)
======  =========================================  ======================================
0       read S0                                    
1       read COEFFICIENTS                          
2       read S1 (NOMINAL on a first update)        read build entry
3       read S2                                    read sweep entry
12      write S0                                   write build entry
13      write S1                                   
14      write S2                                   
======  =========================================  ======================================

The history addresses come from S0, which is registered at the end of cycle
1. A first update writes the three state words and no history entry.

4.2 Start rule
--------------

An engine starts an update only in a cycle that is exactly 8 cycles after its
last start, or 15 or more cycles after it. A start 9 to 14 cycles after the
last would read the state RAM while the previous update writes it back, so a
sample that becomes pending then waits until cycle 15. A busy engine thus
starts every 8 cycles, and the next update's reads share each 8-cycle slot
with the previous update's write-back. Seen from the slot, the state RAM is
free for APB in slot cycle 7 and the history RAM in slot cycles 0, 1, 5, 6
and 7.

At a start 8 cycles after the last, the reference of the last update is not
eligible, because its write-back has not happened yet. No forwarding is
needed. An engine that has been idle starts in the cycle after a sample is
written to its pending slot.

4.3 Pick
--------

Among the eligible pending references the engine picks the first at or after
the reference following its last pick, in index order modulo 12. After a core
reset the last pick counts as reference 11, so the first pick scans from
reference 0.

4.4 Pipeline of one update
--------------------------

The cycles below count from the update's start (cycle 0). The egress word of a
busy engine therefore leaves every 8 cycles.

======  =========================================================================
Cycle   Work
======  =========================================================================
0       pick, state RAM address of S0
1       S0 read out and registered
2       phase error e registered; history addresses from S0
3       coefficients registered; m against W and J; Ki2 * e issued
4       S1 registered; hit decision; Ki * e issued
5       S2 registered; Ki2 * e out, shifted; Kp * e issued
6       I2' registered; Ki * e out, shifted
7       t1 + I2' registered; Kp * e out, shifted
8       I1' registered
9       F registered
10      P', history term and sweep difference; word to the egress register
11      word at the egress pins; flags and LOCK_LOST updated
12      write-back of S0 and the history entry; EVENT hit bit updated
13-14   write-back of S1 and S2
======  =========================================================================

Together with three cycles of ingress register and decode and one cycle to
write the pending slot, a sample presented in cycle -4 of its update appears
at the egress pins in cycle 11, 15 cycles later.

5 Register bus
==============

The APB slave hands each transfer to the core domain through a four-phase
request and acknowledge handshake. The core half, ``apb_bridge``, drives one
core-domain register bus that passes through one register stage in each band
on its way north and back. Engine registers answer in a fixed number of cycles.
An SRAM access waits for a free cycle of its SRAM, never more than one slot.
The global registers are answered by the bridge.

The APB half raises a request only while its synchronized acknowledge is low.
The core half takes the address, data and direction on the synchronized
request's rising edge. It abandons an access whose synchronized request falls
before it has acknowledged, and after its own reset it waits to see the
request low before it takes one. Each reset input is sampled for assertion
and for release by a ``reset_sync`` in every domain that reads it, a two-flop
synchronizer without a clear, so each domain enters and leaves reset at one
of its own clock edges. The APB half has its own synchronizer of ``rst_n`` on
``pclk``, and it treats the core as in reset until it has also dropped the
request of the transfer that the reset refused. A transfer in its access
phase without a response yet therefore ends with PSLVERR when the APB half
sees the core reset, and a stale request is never taken after the reset
ends. The handshake's payload registers have no reset and are loaded only
while the handshake is idle.

6 Clocks, modes and test
========================

The clocks and modes are listed below.

======  ===============  ===========  ===============================  ============================
Mode    Clocks           Period       Setup and hold uncertainty       Held by case analysis
======  ===============  ===========  ===============================  ============================
func    clk              8.695 ns     0.26 ns, 0.05 ns                 test_mode = 0, scan_en = 0
func    pclk             20.0 ns      0.6 ns, 0.05 ns
shift   clk, pclk        40.0 ns      as in func                       test_mode = 1, resets high
======  ===============  ===========  ===============================  ============================

In func, ``clk`` and ``pclk`` are asynchronous. Every crossing is a
synchronizer or a payload held stable behind one, and each is bounded by a
maximum delay. In shift both clocks are driven in phase, so a scan chain may
pass from one domain to the other behind one lockup latch. Every flop is a
scan flop, and every clock gate is ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. There are eight scan chains, balanced within 10%.

7 Verification
==============

The Python reference model implements section 3 and the schedule of section
4. It produces the directed vectors in tests/cases/, which the testbench
reads. The self-checking testbench in tb/ is written from this specification.
It checks every egress word against its own scoreboard. Its sustained
workload saturates every engine and prints the mean update interval of a
busy engine and the longest latency of a sample that met no contention. The
design review findings and the tests that cover them are listed in
``doc/design_review.rst``.
