# ============================================================================
# test_model.py
# Checks of the reference model and its vectors
# ============================================================================

import cmath
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
from dpll_model import (MASK_29, MASK_40, MASK_48, Coefficients, Config,
                        Engine, Reference, clamp_u40, decode, filter_bubbles,
                        phase_error, sat, scaled, thermometer)

UNIT = 1 << 16
NOMINAL = 3680 * UNIT


def locked_reference(config, coefficients=Coefficients()):
    reference = Reference(config, coefficients, NOMINAL)
    reference.update(1000)
    reference.lock = True
    return reference


def error_sample(reference, error):
    # timestamp whose error against the current phase is exactly error units
    return ((reference.phase >> 16) + error) & MASK_29


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


class Arithmetic(unittest.TestCase):

    def test_sat(self):
        self.assertEqual(sat(5, 48), 5)
        self.assertEqual(sat(1 << 47, 48), (1 << 47) - 1)
        self.assertEqual(sat(-(1 << 47), 48), -(1 << 47))
        self.assertEqual(sat(-(1 << 47) - 1, 48), -(1 << 47))
        self.assertEqual(sat(1 << 31, 32), (1 << 31) - 1)

    def test_clamp_u40(self):
        self.assertEqual(clamp_u40(-1), 0)
        self.assertEqual(clamp_u40(1 << 40), MASK_40)
        self.assertEqual(clamp_u40(12345), 12345)

    def test_shift_rounds_toward_minus_infinity(self):
        self.assertEqual(scaled(1, -1, 1), -1)
        self.assertEqual(scaled(3, -1, 1), -2)
        self.assertEqual(scaled(5, -7, 2), -9)
        self.assertEqual(scaled(1, 1, 1), 0)
        self.assertEqual(scaled(5, 7, 2), 8)
        self.assertEqual(scaled(-1, 1, 31), -1)
        self.assertEqual(scaled(-32768, -(1 << 31), 0), 1 << 46)

    def test_phase_error_wraps_modulo_2_45(self):
        self.assertEqual(phase_error(5, 0), 5 * UNIT)
        self.assertEqual(phase_error(0, MASK_29 << 16), UNIT)
        self.assertEqual(phase_error(10, (1 << 45) + (7 << 16)), 3 * UNIT)
        self.assertEqual(phase_error(0, MASK_48), 1)
        self.assertEqual(phase_error(MASK_29, 0), -UNIT)

    def test_phase_error_saturates_to_32_bits(self):
        self.assertEqual(phase_error(1 << 15, 0), (1 << 31) - 1)
        self.assertEqual(phase_error(0, (1 << 15) << 16), -(1 << 31))
        self.assertEqual(phase_error(0, ((1 << 15) + 1) << 16), -(1 << 31))
        self.assertEqual(phase_error(1 << 28, 0), -(1 << 31))
        self.assertEqual(phase_error((1 << 28) - 1, 0), (1 << 31) - 1)

    def test_coefficient_word(self):
        gains = Coefficients(kp=-2, ki=32767, ki2=-32768, sp=31, si=1, si2=17)
        self.assertEqual(Coefficients.from_word(gains.word()), gains)
        self.assertEqual(gains.word() & 0xFFFF, 0xFFFE)
        self.assertEqual(gains.word() >> 58, 17)


# ----------------------------------------------------------------------------
# TDC decode
# ----------------------------------------------------------------------------


class Decode(unittest.TestCase):

    def test_all_zeros_and_all_ones(self):
        self.assertEqual(decode(0, 0), 0)
        self.assertEqual(decode(0, 0xFFFFFFFF), 32)

    def test_clean_codes(self):
        for fine in range(33):
            self.assertEqual(decode(7, thermometer(fine)), 7 * 32 + fine)

    def test_single_bubbles_corrected(self):
        for tap in range(30):
            self.assertEqual(decode(0, 0xFFFFFFFF & ~(1 << tap)), 32)
        for tap in range(2, 32):
            self.assertEqual(decode(0, 1 << tap), 0)
        for tap in list(range(14)) + list(range(18, 32)):
            self.assertEqual(decode(0, thermometer(16) ^ (1 << tap)), 16)

    def test_bubbles_beside_the_edge(self):
        # a bubble one tap from the edge isolates the edge tap, so the
        # filter moves the edge by one
        self.assertEqual(decode(0, thermometer(16) & ~(1 << 14)), 15)
        self.assertEqual(decode(0, thermometer(16) | 1 << 17), 17)
        self.assertEqual(decode(0, 0xFFFFFFFF & ~(1 << 30)), 31)
        self.assertEqual(decode(0, 1 << 1), 1)

    def test_bubbles_at_the_ends(self):
        # the fixed taps outside the code make these read as clean codes
        self.assertEqual(decode(0, 0x7FFFFFFF), 31)
        self.assertEqual(decode(0, 1), 1)

    def test_double_bubbles_not_corrected(self):
        self.assertEqual(filter_bubbles(0xFFFFFFFF & ~(3 << 10)), 0xFFFFFFFF & ~(3 << 10))
        self.assertEqual(decode(0, 3 << 20), 2)

    def test_timestamp_wraps(self):
        self.assertEqual(decode(0xFFFFFF, 0xFFFFFFFF), 0)
        self.assertEqual(decode(0xFFFFFF, thermometer(31)), MASK_29)
        self.assertEqual(decode(1 << 24, 0), 0)


# ----------------------------------------------------------------------------
# Loop update
# ----------------------------------------------------------------------------


class Loop(unittest.TestCase):

    def test_first_update(self):
        reference = Reference(Config(), Coefficients(kp=100), NOMINAL + 5)
        reference.lock = True
        self.assertIsNone(reference.update(MASK_29))
        self.assertTrue(reference.valid)
        self.assertFalse(reference.lock)
        self.assertEqual(reference.integrator1, NOMINAL + 5)
        self.assertEqual(reference.integrator2, 0)
        self.assertEqual(reference.phase, (MASK_29 << 16) + NOMINAL + 5)

    def test_loop_filter_terms(self):
        gains = Coefficients(kp=3, ki=5, ki2=-7, sp=1, si=2, si2=3)
        reference = Reference(Config(), gains, NOMINAL)
        reference.update(100)
        phase = reference.phase
        word = reference.update(100 + 3680 - 1)
        error = -UNIT
        term2 = (-7 * error) >> 3
        term1 = (5 * error) >> 2
        term_p = (3 * error) >> 1
        self.assertEqual(reference.integrator2, term2)
        self.assertEqual(reference.integrator1, NOMINAL + term1 + term2)
        self.assertEqual(word.freq, NOMINAL + term1 + term2 + term_p)
        self.assertEqual(reference.phase, phase + word.freq)

    def test_three_term_sum_saturates_once(self):
        gains = Coefficients(ki=1, ki2=1)
        reference = Reference(Config(), gains, NOMINAL)
        reference.update(1000)
        reference.integrator1 = (1 << 47) - 10
        reference.integrator2 = -300
        reference.phase = (1000 << 16) - 100
        reference.update(1000)
        self.assertEqual(reference.integrator2, -200)
        self.assertEqual(reference.integrator1, (1 << 47) - 110)

        reference.integrator1 = (1 << 47) - 10
        reference.integrator2 = -50
        reference.phase = (1000 << 16) - 100
        reference.update(1000)
        self.assertEqual(reference.integrator1, (1 << 47) - 1)

    def test_integrator2_saturates(self):
        reference = Reference(Config(), Coefficients(ki2=-32768), NOMINAL)
        reference.update(1000)
        reference.integrator2 = -(1 << 47) + 1
        reference.phase = (1000 << 16) - UNIT
        reference.update(1000)
        self.assertEqual(reference.integrator2, -(1 << 47))

    def test_frequency_clamps_at_zero(self):
        reference = Reference(Config(), Coefficients(kp=32767), NOMINAL)
        reference.update(1000)
        word = reference.update(error_sample(reference, -20000))
        self.assertEqual(word.freq, 0)

    def test_lock_window(self):
        reference = Reference(Config(window=2, jump=100, lock_count=3, hit_limit=3),
                              Coefficients(), NOMINAL)
        reference.update(1000)
        flags = [reference.update(error_sample(reference, error)).lock
                 for error in (2, -2, 0, 1, 3, 0, 0)]
        self.assertEqual(flags, [False, False, True, True, False, False, False])
        self.assertEqual(reference.lock_count, 2)

    def test_lock_count_saturates(self):
        reference = Reference(Config(window=2, lock_count=15), Coefficients(), NOMINAL)
        reference.update(1000)
        for _ in range(20):
            reference.update(error_sample(reference, 0))
        self.assertEqual(reference.lock_count, 15)
        self.assertTrue(reference.lock)

    def test_jump_detector_armed_only_while_locked(self):
        reference = Reference(Config(window=2, jump=5, lock_count=15), Coefficients(), NOMINAL)
        reference.update(1000)
        word = reference.update(error_sample(reference, 1000))
        self.assertFalse(word.hit)

    def test_phase_hit_keeps_lock(self):
        gains = Coefficients(kp=100, ki=100, ki2=100, sp=8, si=8, si2=8)
        reference = locked_reference(Config(window=10, jump=100, lock_count=4, hit_limit=3), gains)
        reference.lock_count = 6
        reference.integrator1 = NOMINAL + 77
        reference.integrator2 = 55
        timestamp = error_sample(reference, 1000)
        word = reference.update(timestamp)
        self.assertTrue(word.hit)
        self.assertTrue(word.lock)
        self.assertEqual(word.freq, NOMINAL + 77)
        self.assertEqual(reference.integrator1, NOMINAL + 77)
        self.assertEqual(reference.integrator2, 55)
        self.assertEqual(reference.phase, (timestamp << 16) + NOMINAL + 77)
        self.assertEqual(reference.lock_count, 6)
        self.assertEqual(reference.hit_count, 1)

        word = reference.update(error_sample(reference, 0))
        self.assertFalse(word.hit)
        self.assertTrue(word.lock)
        self.assertEqual(reference.hit_count, 0)
        self.assertEqual(reference.lock_count, 7)

    def test_jump_threshold_boundary(self):
        reference = locked_reference(Config(window=1000, jump=100, hit_limit=3))
        self.assertFalse(reference.update(error_sample(reference, 100)).hit)
        self.assertTrue(reference.update(error_sample(reference, 101)).hit)

    def test_hit_limit_clears_lock(self):
        reference = locked_reference(Config(window=10, jump=100, lock_count=2, hit_limit=3))
        reference.lock_count = 9
        flags = []
        for _ in range(4):
            word = reference.update(error_sample(reference, -500))
            flags.append((word.hit, word.lock))
        self.assertEqual(flags, [(True, True), (True, True), (True, False), (False, False)])
        self.assertEqual(reference.hit_count, 0)
        self.assertEqual(reference.lock_count, 0)

    def test_hit_limit_zero_clears_at_first_hit(self):
        reference = locked_reference(Config(window=10, jump=100, hit_limit=0))
        word = reference.update(error_sample(reference, 500))
        self.assertTrue(word.hit)
        self.assertFalse(word.lock)

    def test_lock_lost_on_each_fall(self):
        # falls through the window and through the hit limit, and nothing on
        # the first update, a lock, a clear lock that stays clear or a hit
        # below the limit
        reference = Reference(Config(window=2, jump=100, lock_count=1, hit_limit=1),
                              Coefficients(), NOMINAL)
        self.assertIsNone(reference.update(1000))
        words = [reference.update(error_sample(reference, error))
                 for error in (0, 0, 3, 5, 0, 500, 0)]
        self.assertEqual([word.lock for word in words],
                         [True, True, False, False, True, False, True])
        self.assertEqual([word.lock_lost for word in words],
                         [False, False, True, False, False, True, False])

        reference = locked_reference(Config(window=10, jump=100, lock_count=1, hit_limit=2))
        word = reference.update(error_sample(reference, 500))
        self.assertTrue(word.hit)
        self.assertFalse(word.lock_lost)
        word = reference.update(error_sample(reference, 500))
        self.assertTrue(word.lock_lost)


# ----------------------------------------------------------------------------
# History and holdover quality
# ----------------------------------------------------------------------------


class History(unittest.TestCase):

    WORDS = (0, 1, 255, 256, 942079, 0x80000000, 0xFFFFFFFF, 0x12345678)

    def constant(self, value, shift, threshold=0):
        nominal = min((value << 8) | 0xA5, MASK_40)
        return Reference(Config(shift=shift, threshold=threshold), Coefficients(), nominal)

    def test_dither_averages_constant_exactly(self):
        for shift in range(9):
            for value in self.WORDS:
                reference = self.constant(value, shift)
                reference.update(0)
                for index in range(2 << shift):
                    reference.update(3680 * (index + 1))
                self.assertEqual(reference.history[0], value, (shift, value))
                self.assertEqual(reference.history[1], value, (shift, value))
                self.assertEqual(reference.completed, 2)
                self.assertEqual(reference.count, 0)

    def test_partial_entry(self):
        reference = self.constant(1001, 3)
        reference.update(0)
        for _ in range(3):
            reference.update(0)
        self.assertEqual(reference.history[0], (1001 >> 3) + (1002 >> 3) + (1003 >> 3))
        self.assertEqual(reference.count, 3)

    def test_shift_above_8_stores_8(self):
        reference = self.constant(942079, 12)
        reference.update(0)
        for _ in range(256):
            reference.update(0)
        self.assertEqual(reference.completed, 1)

    def test_holdover_waits_for_32_entries(self):
        reference = self.constant(942079, 1)
        reference.update(0)
        flags = [reference.update(0).holdover for _ in range(96)]
        self.assertEqual(flags.index(True), 63)
        self.assertFalse(any(flags[:63]))
        self.assertTrue(all(flags[63:]))

    def test_unwritten_entries_never_decide(self):
        for shift in range(9):
            reference = self.constant(942079, shift)
            reference.update(0)
            for _ in range(32 << shift):
                reference.update(0)
            self.assertTrue(reference.holdover, shift)
            self.assertEqual(reference.state_word(3) >> 48, 0)

    def test_spread_against_entries(self):
        reference = self.constant(1000, 2, threshold=100)
        reference.update(0)
        for _ in range(128):
            reference.update(0)
        reference.history[20] = 1101
        flags = [reference.update(0).holdover for _ in range(32)]
        self.assertEqual(flags[-1], False)
        self.assertEqual(reference.spread, 0)

        # entry 10 is half built when this sweep reads it, and is left out
        reference.history[20] = 1100
        flags = [reference.update(0).holdover for _ in range(32)]
        self.assertEqual(flags[-1], True)

    def test_spread_clamps_to_16_bits(self):
        reference = self.constant(1000, 1, threshold=0xFFFF)
        reference.update(0)
        for _ in range(64):
            reference.update(0)
        reference.history[10] = 1000 + 70000
        for _ in range(11):
            reference.update(0)
        self.assertEqual(reference.spread, 0xFFFF)
        for _ in range(21):
            word = reference.update(0)
        self.assertTrue(word.holdover)

    def test_shift_zero_sweep_meets_build_entry(self):
        # with k = 0 both positions advance every update, so every sweep read
        # is the entry being built and the spread stays zero
        reference = Reference(Config(shift=0), Coefficients(kp=30000), NOMINAL)
        reference.update(0)
        for index in range(64):
            reference.update(random.Random(index).randrange(1 << 29))
            self.assertEqual(reference.sweep, reference.build)
            self.assertEqual(reference.spread, 0)


# ----------------------------------------------------------------------------
# Loss of reference and disable
# ----------------------------------------------------------------------------


class Loss(unittest.TestCase):

    def test_two_ticks_without_update(self):
        reference = locked_reference(Config())
        reference.holdover = True
        reference.tick()
        self.assertTrue(reference.valid)
        reference.update(error_sample(reference, 0))
        reference.tick()
        self.assertTrue(reference.valid)
        reference.tick()
        self.assertFalse(reference.valid)
        self.assertFalse(reference.lock)
        self.assertFalse(reference.holdover)
        self.assertTrue(reference.loss)
        self.assertIsNone(reference.update(500))

    def test_invalid_reference_counts_no_ticks(self):
        reference = Reference(Config(), Coefficients(), NOMINAL)
        reference.tick()
        reference.tick()
        self.assertFalse(reference.loss)

    def test_disable(self):
        reference = locked_reference(Config())
        reference.disable()
        self.assertFalse(reference.valid)
        self.assertFalse(reference.lock)
        self.assertIsNone(reference.update(500))


# ----------------------------------------------------------------------------
# Engine schedule
# ----------------------------------------------------------------------------


class Schedule(unittest.TestCase):

    def engine(self):
        references = [Reference(Config(), Coefficients(), NOMINAL) for _ in range(12)]
        for reference in references:
            reference.update(0)
        return Engine(references)

    def test_idle_latency(self):
        starts = self.engine().run([(0, 3, 100)])
        self.assertEqual([(start.cycle, start.egress) for start in starts], [(4, 15)])

    def test_start_rule(self):
        expected = {8: 8, 9: 15, 10: 15, 11: 15, 12: 15, 13: 15, 14: 15, 15: 15}
        for offset, start in expected.items():
            starts = self.engine().run([(0, 3, 100), (offset, 4, 200)])
            self.assertEqual(starts[1].cycle - starts[0].cycle, start, offset)
            starts = self.engine().run([(0, 3, 100), (offset, 3, 200)])
            self.assertEqual(starts[1].cycle - starts[0].cycle, 15, offset)

    def test_late_second_sample(self):
        starts = self.engine().run([(0, 3, 100), (20, 4, 200)])
        self.assertEqual(starts[1].cycle, 24)

    def test_round_robin(self):
        samples = [(0, 5, 1), (1, 2, 1), (2, 9, 1), (3, 7, 1), (4, 5, 2)]
        starts = self.engine().run(samples)
        self.assertEqual([start.reference for start in starts], [5, 7, 9, 2, 5])
        self.assertEqual([start.cycle for start in starts], [4, 12, 20, 28, 36])

    def test_pointer_reset_value_unseen(self):
        # an idle engine starts in the cycle after the first write, so the
        # first pick after reset always has a single candidate
        samples = [(0, 11, 1), (1, 0, 1), (2, 10, 1), (3, 4, 1)]
        orders = set()
        for pointer in range(12):
            engine = self.engine()
            engine.last_pick = pointer
            orders.add(tuple(start.reference for start in engine.run(samples)))
        self.assertEqual(orders, {(11, 0, 4, 10)})

    def test_saturation(self):
        samples = [(burst * 96 + index, index, burst) for burst in range(3) for index in range(12)]
        starts = self.engine().run(samples)
        intervals = {b.cycle - a.cycle for a, b in zip(starts, starts[1:])}
        self.assertEqual(intervals, {8})
        self.assertEqual(len(starts), 36)

    def test_overrun(self):
        engine = self.engine()
        starts = engine.run([(0, 1, 1), (1, 2, 1), (2, 2, 2)])
        self.assertEqual(engine.overruns, [(5, 2)])
        self.assertEqual([start.reference for start in starts], [1, 2])

    def test_slot_freed_in_pick_cycle_takes_write(self):
        engine = self.engine()
        starts = engine.run([(0, 8, 1), (1, 8, 2), (2, 2, 1)])
        self.assertEqual(engine.overruns, [])
        self.assertEqual([(start.cycle, start.reference) for start in starts],
                         [(4, 8), (12, 2), (20, 8)])

    def test_bad_index(self):
        engine = self.engine()
        self.assertEqual(engine.run([(0, 13, 1)]), [])
        self.assertEqual(engine.bad_indices, [3])


# ----------------------------------------------------------------------------
# Loop gains
# ----------------------------------------------------------------------------


def roots(coefficients):
    degree = len(coefficients) - 1
    values = [(0.4 + 0.9j) ** index for index in range(degree)]
    for _ in range(500):
        updated = []
        for index, value in enumerate(values):
            numerator = sum(c * value ** (degree - power) for power, c in enumerate(coefficients))
            denominator = 1
            for other, root in enumerate(values):
                if other != index:
                    denominator *= value - root
            updated.append(value - numerator / denominator)
        values = updated
    return values


class Gains(unittest.TestCase):

    def test_closed_loop_poles(self):
        gains = gen_vectors.LOOP_GAINS
        kp = gains.kp / 2 ** gains.sp
        ki = gains.ki / 2 ** gains.si
        ki2 = gains.ki2 / 2 ** gains.si2
        # (z - 1)^3 + kp (z - 1)^2 + ki z (z - 1) + ki2 z^2
        polynomial = [1, -3 + kp + ki + ki2, 3 - 2 * kp - ki, -1 + kp]
        poles = roots(polynomial)
        self.assertLess(max(abs(pole) for pole in poles), 0.93)
        complex_pole = max(poles, key=lambda pole: pole.imag)
        s = cmath.log(complex_pole)
        self.assertAlmostEqual(abs(s), 0.0975, places=3)
        self.assertAlmostEqual(-s.real / abs(s), 0.789, places=2)
        real_pole = min(poles, key=lambda pole: abs(pole.imag))
        self.assertAlmostEqual(real_pole.real, 0.886, places=3)

    def test_acquisition_converges(self):
        reference = Reference(Config(window=2, lock_count=8, jump=100, hit_limit=3),
                              gen_vectors.LOOP_GAINS, NOMINAL * 1000200 // 1000000)
        time = 12345 << 16
        for _ in range(300):
            word = reference.update((time >> 16) & MASK_29)
            time += NOMINAL
        self.assertTrue(word.lock)
        self.assertLess(abs(word.freq - NOMINAL), UNIT // 100)
        self.assertLess(abs(phase_error((time >> 16) & MASK_29, reference.phase)), UNIT // 16)


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------


class Vectors(unittest.TestCase):

    def test_committed_vectors_are_current(self):
        for name, text in gen_vectors.render_all().items():
            path = os.path.join(gen_vectors.CASES_DIRECTORY, name)
            with open(path, newline="") as handle:
                self.assertEqual(handle.read(), text, "%s is stale" % name)

    def test_records_are_well_formed(self):
        for name, text in gen_vectors.render_all().items():
            records = [line for line in text.splitlines() if not line.startswith("//")]
            self.assertTrue(all(len(line) == 32 and int(line, 16) >= 0 for line in records), name)
            self.assertEqual(records[-1][:2], "ff", name)
            self.assertTrue(text.splitlines()[2].startswith("// Generated by model/gen_vectors.py"))

    def test_holdover_case_entries(self):
        text = gen_vectors.holdover_constant()
        records = [int(line, 16) for line in text.splitlines() if not line.startswith("//")]
        words = [value for value in records if value >> 120 == 0x05]
        entries = [value >> 32 & 0xFFFFFFFF for value in records if value >> 120 == 0x07]
        holdover = [value >> 42 & 1 for value in words]
        self.assertTrue(all(value & MASK_40 == gen_vectors.HOLDOVER_WORD for value in words[:8192]))
        self.assertEqual(holdover.index(1), 8191)
        self.assertEqual(entries[1:], [942079] * 31)
        self.assertEqual(holdover[-1], 0)


if __name__ == "__main__":
    unittest.main()
