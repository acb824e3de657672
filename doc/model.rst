.. ============================================================================
.. model.rst
.. Reference model, loop gains and directed vectors
.. ============================================================================

=========================================
Hartberg-DPLL reference model and vectors
=========================================

1 Model
=======

The reference model (``model/dpll_model.py``) computes the update of one
reference exactly as section 3 of the specification defines it, and the start
times of one engine as section 4 defines them. It is plain Python 3.11 with
no package beyond the standard library. Every quantity is a Python integer,
so sums and products are exact until the specification saturates, clamps or
wraps them, and ``>>`` on a negative number rounds toward minus infinity as the
datapath's arithmetic shift does.

The parts of the model are listed below.

==========================  ======================================================================
Part                        Function
==========================  ======================================================================
``decode``                  majority bubble filter, fine count 0 to 32, ``T = 32 * coarse + fine``
                            modulo 2^29
``phase_error``             ``e = sat_32((T * 2^16 - P) mod 2^45)``, taken as signed
``Reference.update``        first update, phase hit, loop filter, lock detector, history and
                            holdover quality, returning the egress word or ``None``
``Reference.tick``          loss-of-reference count, cleared by every update
``Reference.disable``       clears the state-valid, lock and holdover-ready flags
``Reference.state_word``    state RAM words 0 to 4 in the layout of the interface specification
``Engine``                  pending slots, start rule, blocking of the last reference at +8,
                            round-robin pick, overrun and bad index
==========================  ======================================================================

The history RAM is not reset, so the model starts every history entry as
unknown. A spread that depends on an unknown entry stays unknown, and a
holdover-ready decision or an S2 read-back that depends on one raises an
error. No case raises it, which shows that the completed-entries rule keeps
unwritten SRAM contents out of every flag and out of every expected state
word. For ``k`` from 1 to 8, the sweep that ends as the 32nd entry completes
reads entries 0 to 30 after their completion, and entry 31 is the one being
built. With ``k = 0`` the sweep position always equals the entry being built,
so the spread stays zero and holdover-ready follows the completed count
alone.

The engine is modelled cycle by cycle. A sample presented in cycle ``p`` is
written to its pending slot in cycle ``p + 3`` and can start in cycle
``p + 4``. An update that starts in cycle ``s`` gives its word at the egress
pins in cycle ``s + 11``. In each cycle the pick is made before the slot
writes, so a slot that is picked takes a write of the same cycle without an
overrun. The reset value of the round-robin pointer cannot be seen, because
an idle engine starts in the cycle after the first slot write, when that slot
is the only candidate.

The model leaves out the register bus, the APB conflicts of the interface
specification, the reset sequences, the loss tick period and the cancel of an
update in flight. These are left to the testbench.

2 Vector format
===============

Each file in ``tests/cases`` is read with ``$readmemh`` into
``logic [127:0] vec [0:N-1]``. A line holds one record as 32 hex digits, and
lines that begin with ``//`` are comments. The record type is bits [127:120],
and bits that are not named are zero. The record types are listed below.

====  ==============  ============================================================================
Type  Record          Fields
====  ==============  ============================================================================
0x01  CONFIG          [15:0] W, [31:16] J, [35:32] L, [39:36] H, [43:40] k, [59:44] Q
0x02  COEFF           [63:0] COEFFICIENTS word (state word 1)
0x03  NOMINAL         [39:0] NOMINAL word (state word 4)
0x04  SAMPLE          [23:0] coarse, [55:24] thermometer code, [87:56] gap in ``clk`` cycles from
                      the previous sample's presentation (from the start of the case for the first)
0x05  EXPECT_WORD     [39:0] F, [40] phase hit, [41] lock after the update, [42] holdover-ready
                      after the update, [72:44] T
0x06  EXPECT_INIT     [72:44] T of a first update, which emits no word
0x07  EXPECT_HISTORY  history entry [4:0] of the reference holds [63:32]
0x08  EXPECT_STATE    state word [67:64] of the reference holds [63:0]
0x09  SCHED_SAMPLE    [3:0] reference, [31:16] presentation cycle, [55:32] coarse, thermometer zero
0x0A  SCHED_EXPECT    [3:0] reference, [31:16] cycle with ``egr_valid`` high for the word, or with
                      [32] set the start cycle plus 11 of a first update
0xFF  END
====  ==============  ============================================================================

A loop case drives one reference, on any lane and index. It opens with
CONFIG, COEFF and NOMINAL, which the testbench writes before the case starts,
with the reference enabled and LOSS_TICK at zero. Each SAMPLE is followed by
its EXPECT_WORD or EXPECT_INIT. EXPECT_HISTORY and EXPECT_STATE records come
after the last sample and are read back over APB. The state and history RAMs
may hold any contents at the start, since the core reset clears the
state-valid flag and no expected value depends on an unwritten entry. Gaps
are 15 to 24 cycles and are not tied to the coarse count, so an 8 kHz
reference plays as fast as a 1 MHz one.

A schedule case drives references 0 to 11 of one engine. Its SCHED_SAMPLE
records come first in order of presentation cycle, followed by the
SCHED_EXPECT records in order of egress cycle. Cycles count from the start of
the case. The coarse count of a schedule sample is its presentation cycle
plus 1,000, and no schedule sample overruns a slot.

3 Loop gains
============

3.1 Loop equations
------------------

Without saturation and shift rounding, the update of section 3 of the
specification is, with ``kp = Kp / 2^Sp``, ``ki = Ki / 2^Si`` and
``ki2 = Ki2 / 2^Si2``::

    e[n]   = T[n] - P[n]
    I2[n]  = I2[n-1] + ki2 * e[n]
    I1[n]  = I1[n-1] + ki * e[n] + I2[n]
    F[n]   = I1[n] + kp * e[n]
    P[n+1] = P[n] + F[n]

The DCO phase integrates F, so the loop is of type 3. It tracks a phase step,
a frequency step and a frequency ramp with no steady-state error. The
characteristic equation is::

    (z - 1)^3 + kp (z - 1)^2 + ki z (z - 1) + ki2 z^2 = 0

With ``s`` in radians per update and ``z = 1 + s`` for small gains it becomes
``s^3 + kp s^2 + ki s + ki2 = 0``. The gains place one real pole at ``w`` and a
complex pair of natural frequency ``w`` and damping ``zeta``::

    (s + w)(s^2 + 2 zeta w s + w^2)
    kp = w (1 + 2 zeta),   ki = w^2 (1 + 2 zeta),   ki2 = w^3

The continuous loop is stable for ``kp * ki > ki2``.

3.2 Chosen gains
----------------

The directed cases use ``w = 0.1`` rad per update and ``zeta = 0.7``. The loop
is wide, so a case acquires in a few tens of updates and stays short. The
coefficient word is listed below.

=====  =====  =====  ==========  =================
Gain   Value  Shift  Effective   Design value
=====  =====  =====  ==========  =================
Kp     15729  16     0.2400055   0.24
Ki     12583  19     0.0240002   0.024
Ki2    8389   23     0.0010000   0.001
=====  =====  =====  ==========  =================

The stability condition holds with a factor of 5.8 (``kp * ki = 0.00576``).
The exact discrete loop with these gains has the figures below, at the
1 MHz update rate of a 1 MHz reference.

=====================================  =========================  =========
Figure                                 Per update                 At 1 MHz
=====================================  =========================  =========
complex poles                          abs(z) = 0.926             
natural frequency of the complex pair  0.0975 rad                 15.5 kHz
damping of the complex pair            0.79                       
real pole                              z = 0.886 (0.121 rad)      19.2 kHz
closed-loop bandwidth (-3 dB)          0.389 rad                  61.9 kHz
closed-loop peaking                    3.0 dB                     
open-loop crossover                    0.257 rad                  40.9 kHz
phase margin                           60.5 degrees               
=====================================  =========================  =========

Every figure scales with the update rate, so the same word gives a bandwidth
of 495 Hz on an 8 kHz reference. A narrower loop of the same shape divides
``w`` by ``a``, which divides kp by ``a``, ki by ``a^2`` and ki2 by ``a^3``.
With ``a`` a power of two this only adds ``log2 a``, ``2 log2 a`` and
``3 log2 a`` to the shifts, which reach 31.

4 Directed cases
================

4.1 Cases
---------

The cases that ``model/gen_vectors.py`` writes are listed below. Each is
deterministic, with its own fixed seed.

=================  =======  =====================================================================  ===============
Case               Records  What it shows                                                          Findings
=================  =======  =====================================================================  ===============
decode_bubbles     294      T for clean, bubbled and wrapped codes                                 DR-6
acquire_1mhz       247      acquisition from a nominal word 200 ppm high, then lock                DR-3
frequency_step     287      a 2,000 ppm step while locked, three hits, re-acquisition and lock     DR-3
phase_hit          107      a phase hit keeps lock, the next on-time sample is normal              R2-2
history_8khz       361      32 entries of F[39:8] near 2^27 and the spread, 8 kHz reference        DR-2, DR-4
history_1mhz       361      32 entries and the spread, holdover-ready set and cleared, 1 MHz       DR-2, DR-4
holdover_constant  16553    exact averages with k = 8, holdover-ready at the 32nd entry            DR-10, R2-4
schedule_offsets   167      start at +8 or +15 for a second sample at offsets 8 to 15              DR-1
=================  =======  =====================================================================  ===============

4.2 Loop cases
--------------

Updates are numbered from 0, the first update after initialization, so
update ``n`` is the sample after ``n`` earlier ones.

``decode_bubbles`` runs the loop with all gains at zero, so F stays at the
nominal word of 3,680 units and each word checks T. The coarse count steps by
115 from ``0xFFE50B`` and wraps at sample 60, which carries coarse
``0xFFFFFF`` and all taps set, so ``32 * coarse + fine`` reaches 2^29 and T
reads 0. After the wrap P exceeds 2^45 while T * 2^16 is small, so the error
is checked across the wrap. The codes are every clean code 0 to 32, a single
hole at each tap of the all-ones code, a single set tap at each position of
the all-zeros code, each tap of the code for 16 inverted, four pairs of
adjacent holes, four pairs of adjacent set taps and five irregular codes. A
bubble next to the edge of the code isolates the edge tap, so the filter
moves the edge by one tap (for example, the code for 16 with tap 14 cleared
reads 15). The lock window is 0
with a lock count of 15, so the reference never locks.

``acquire_1mhz`` starts a 1 MHz reference (3,680 units a period, with
uniform jitter of up to 0.75 units before quantization) from a nominal word
200 ppm high. The error peaks at -2.34 units at update 6, and lock (W = 2,
L = 8) is declared at update 22 and held to the end. Holdover-ready (Q = 100)
is evaluated low at update 64, where the first 32 entries hold the
acquisition transient, and set at update 96.

``frequency_step`` locks a 1 MHz reference at update 8 with J = 5 and H = 3.
From update 31 the reference runs 2,000 ppm fast, 7.4 units a period. Updates
31, 32 and 33 are phase hits, which freeze the integrators and realign P, and
the third clears lock. The detector is then disarmed, the error peaks at
-21.1 units at update 38, and lock returns at update 102.

``phase_hit`` locks at update 4 with W = 10, J = 100 and H = 3. At update 20
the reference phase jumps 1,000 units late. That update is a hit with lock
kept, and update 21 is a normal update inside the window. At update 35 a
single sample is 1,000 units late, and update 36, back on time, is a second
hit. Lock is kept through both, and update 37 is normal again.

``history_8khz`` runs an 8 kHz reference (460,000 units a period, F[39:8]
about 117,760,000) with k = 2 for 160 words, five sweeps and 40 entries.
``history_1mhz`` runs a 1 MHz reference with k = 1 for 160 words, five sweeps
and 80 entries, and its holdover-ready flag (Q = 120) is set at update 64,
cleared at 96, set at 128 and cleared at 160. Both end with all 32 entries
and state words S0, S1 and S2.

``holdover_constant`` uses the nominal word ``942079 * 256 + 0x80`` with
k = 8 and Q = 0. Its gains (Kp = 1 with Sp = 16, Ki = 1 with Si = 17, Ki2 = 0)
change F only for errors of a unit or more, and the reference trails the DCO
phase by 65535/65536 of a unit, so every error lies in 0 to 65,535 and F
stays exactly at the nominal word for 8,193 updates. Holdover-ready is low at
every sweep before the 32nd entry completes and is set at update 8,192, which
with Q = 0 shows a spread of exactly zero. From update 8,194 the reference
runs 1,000 ppm fast, F moves, and holdover-ready clears at the end of the
sweep at update 8,224. Entries 1 to 31 read back as 942,079 at the end, and
entry 0 holds the partial sum of the entry being built. The case needs
32 x 256 updates and is the only long one (8,257 samples 15 cycles apart,
about 124,000 cycles).

4.3 Schedule case
-----------------

``schedule_offsets`` starts with a burst of one sample for each of the 12
references, which makes every first update, followed by two more bursts 96
cycles apart. The engine starts every 8 cycles for 36 updates, with words at
cycles 121 to 305. Then, for each offset ``d`` from 8 to 15, a sample of one
reference is followed by a sample whose slot is written in cycle ``d - 1``
after the first one's start. For another reference the second starts at +8
when ``d = 8`` and at +15 otherwise. For the same reference it starts at +15
for every ``d``, because the last reference is blocked at +8. Three groups of
samples that wait behind a busy engine check the round-robin order, and a
last group writes a reference's slot in the cycle in which its previous
sample is picked.

5 Running
=========

The model checks and the generator are run from the top of the repository
as below.

======================  ===================================================
Command                 Function
======================  ===================================================
``make model``          ``python3 -m unittest -v model/test_model.py``
``make vectors``        ``python3 model/gen_vectors.py --out tests/cases``
======================  ===================================================

The checks compute hand-worked cases for each formula: saturation, the clamp,
shifts rounding toward minus infinity, the error wrap modulo 2^45, the single
saturation of the three-term I1 sum, the average of a constant word for every
k from 0 to 8, the start rule, the round robin, overrun and the poles of the
chosen gains. They also regenerate every case and compare it with the file in
``tests/cases`` byte for byte, so a stale or missing vector file fails.

6 Limitations
=============

The vectors check one reference at a time, or one engine's timing. They do
not cover saturation of I1 or I2, a clamp of F or a wrap of P past 2^48,
which the model checks alone. A loop case leaves the loss tick off, so loss
of reference and disable are covered by the model checks and the testbench,
not by vectors.
