# ============================================================================
# dpll_model.py
# Bit-exact model of the loop update and engine schedule
# ============================================================================

from dataclasses import dataclass

REFERENCES = 12
HISTORY_ENTRIES = 32

MASK_16 = (1 << 16) - 1
MASK_24 = (1 << 24) - 1
MASK_29 = (1 << 29) - 1
MASK_32 = (1 << 32) - 1
MASK_40 = (1 << 40) - 1
MASK_45 = (1 << 45) - 1
MASK_48 = (1 << 48) - 1

# Cycles from the presentation of a sample to the write of its pending slot,
# and from the start of an update to its word at the egress pins.
SLOT_WRITE_DELAY = 3
EGRESS_DELAY = 11

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp_u40(value):
    return max(0, min(MASK_40, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def scaled(gain, error, shift):
    # Python's >> on a negative integer rounds toward minus infinity,
    # exactly as the arithmetic shift of the datapath.
    return (gain * error) >> shift


def phase_error(timestamp, phase):
    difference = signed((timestamp << 16) - phase, 45)
    return sat(difference, 32)


# ----------------------------------------------------------------------------
# TDC decode
# ----------------------------------------------------------------------------


def thermometer(fine):
    return (1 << fine) - 1


def filter_bubbles(code):
    taps = [1] + [(code >> i) & 1 for i in range(32)] + [0]
    filtered = 0
    for i in range(32):
        if taps[i] + taps[i + 1] + taps[i + 2] >= 2:
            filtered |= 1 << i
    return filtered


def decode(coarse, code):
    fine = bin(filter_bubbles(code)).count("1")
    return (32 * (coarse & MASK_24) + fine) & MASK_29


# ----------------------------------------------------------------------------
# Registers and coefficient word
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Config:
    window: int = 0
    jump: int = 0
    lock_count: int = 0
    hit_limit: int = 0
    shift: int = 0
    threshold: int = 0


@dataclass(frozen=True)
class Coefficients:
    kp: int = 0
    ki: int = 0
    ki2: int = 0
    sp: int = 0
    si: int = 0
    si2: int = 0

    def word(self):
        return ((self.kp & MASK_16)
                | (self.ki & MASK_16) << 16
                | (self.ki2 & MASK_16) << 32
                | self.sp << 48
                | self.si << 53
                | self.si2 << 58)

    @classmethod
    def from_word(cls, word):
        return cls(kp=signed(word, 16),
                   ki=signed(word >> 16, 16),
                   ki2=signed(word >> 32, 16),
                   sp=(word >> 48) & 31,
                   si=(word >> 53) & 31,
                   si2=(word >> 58) & 31)


@dataclass(frozen=True)
class Word:
    freq: int
    hit: bool
    lock: bool
    holdover: bool
    timestamp: int
    lock_lost: bool = False


class UnknownHistory(Exception):
    pass


# ----------------------------------------------------------------------------
# One reference
# ----------------------------------------------------------------------------


class Reference:
    """Loop state of one reference, updated one sample at a time.

    History entries that were never written since initialization hold
    None, because the SRAM is not reset. A result that would depend on one
    stays None, and a flag that would depend on one raises UnknownHistory.
    """

    def __init__(self, config, coefficients, nominal):
        self.config = config
        self.coefficients = coefficients
        self.nominal = nominal & MASK_40
        self.history = [None] * HISTORY_ENTRIES
        self.valid = False
        self.lock = False
        self.holdover = False
        self.loss = False
        self.loss_ticks = 0
        self.phase = 0
        self.integrator1 = 0
        self.integrator2 = 0
        self.build = 0
        self.sweep = 0
        self.completed = 0
        self.count = 0
        self.lock_count = 0
        self.hit_count = 0
        self.spread = 0

    # ---- update ------------------------------------------------------------

    def update(self, timestamp):
        self.loss_ticks = 0
        if not self.valid:
            self._initialize(timestamp)
            return None

        config = self.config
        gains = self.coefficients
        was_locked = self.lock
        error = phase_error(timestamp, self.phase)
        magnitude = abs(error)
        hit = self.lock and magnitude > config.jump << 16

        if hit:
            freq = clamp_u40(self.integrator1)
            self.phase = ((timestamp << 16) + freq) & MASK_48
            self.hit_count += 1
            if self.hit_count >= config.hit_limit:
                self.lock = False
                self.lock_count = 0
                self.hit_count = 0
        else:
            term2 = scaled(gains.ki2, error, gains.si2)
            term1 = scaled(gains.ki, error, gains.si)
            term_p = scaled(gains.kp, error, gains.sp)
            self.integrator2 = sat(self.integrator2 + term2, 48)
            self.integrator1 = sat(self.integrator1 + term1 + self.integrator2, 48)
            freq = clamp_u40(self.integrator1 + term_p)
            self.phase = (self.phase + freq) & MASK_48
            self.hit_count = 0
            if magnitude <= config.window << 16:
                self.lock_count = min(self.lock_count + 1, 15)
                if self.lock_count >= config.lock_count:
                    self.lock = True
            else:
                self.lock_count = 0
                self.lock = False

        self._build_history(freq)
        return Word(freq, hit, self.lock, self.holdover, timestamp,
                    was_locked and not self.lock)

    def _initialize(self, timestamp):
        self.integrator1 = self.nominal
        self.integrator2 = 0
        self.phase = ((timestamp << 16) + self.nominal) & MASK_48
        self.build = 0
        self.sweep = 0
        self.completed = 0
        self.spread = 0
        self.count = 0
        self.lock_count = 0
        self.hit_count = 0
        self.valid = True
        self.lock = False
        self.holdover = False

    # ---- history and holdover quality --------------------------------------

    def _build_history(self, freq):
        shift = min(self.config.shift, 8)
        value = freq >> 8

        # sweep read comes from the SRAM before this update's write-back
        swept = self.history[self.sweep]

        term = (value + self.count) >> shift
        if self.count == 0:
            entry = term
        elif self.history[self.build] is None:
            entry = None
        else:
            entry = (self.history[self.build] + term) & MASK_32
        self.history[self.build] = entry

        if self.sweep != self.build:
            if swept is None or self.spread is None:
                self.spread = None
            else:
                delta = min(abs(swept - value), MASK_16)
                self.spread = max(self.spread, delta)

        if self.count + 1 == 1 << shift:
            self.count = 0
            self.build = (self.build + 1) % HISTORY_ENTRIES
            self.completed = min(self.completed + 1, HISTORY_ENTRIES)
        else:
            self.count = (self.count + 1) & 0xFF

        if self.sweep == HISTORY_ENTRIES - 1:
            if self.completed < HISTORY_ENTRIES:
                self.holdover = False
            elif self.spread is None:
                raise UnknownHistory("holdover-ready depends on an unwritten entry")
            else:
                self.holdover = self.spread <= self.config.threshold
            self.spread = 0
        self.sweep = (self.sweep + 1) % HISTORY_ENTRIES

    # ---- loss of reference and disable -------------------------------------

    def tick(self):
        if not self.valid:
            return
        self.loss_ticks = min(self.loss_ticks + 1, 2)
        if self.loss_ticks == 2:
            self.loss = True
            self._reset()

    def disable(self):
        self._reset()

    def _reset(self):
        self.valid = False
        self.lock = False
        self.holdover = False
        self.loss_ticks = 0

    # ---- state RAM words ----------------------------------------------------

    def state_word(self, index):
        if index == 0:
            return (self.phase
                    | self.build << 48
                    | self.sweep << 53
                    | self.completed << 58)
        if index == 1:
            return self.coefficients.word()
        if index == 2:
            return ((self.integrator1 & MASK_48)
                    | self.count << 48
                    | self.lock_count << 56
                    | self.hit_count << 60)
        if index == 3:
            if self.spread is None:
                raise UnknownHistory("spread depends on an unwritten entry")
            return (self.integrator2 & MASK_48) | self.spread << 48
        if index == 4:
            return self.nominal
        raise ValueError("state word %d has no function" % index)


# ----------------------------------------------------------------------------
# One engine schedule
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Start:
    cycle: int
    reference: int
    word: object

    @property
    def egress(self):
        return self.cycle + EGRESS_DELAY


class Engine:
    """Pending slots, start rule and round-robin pick of one engine."""

    def __init__(self, references):
        self.references = references
        self.pending = [None] * REFERENCES
        self.last_start = None
        self.last_reference = None
        self.last_pick = REFERENCES - 1
        self.starts = []
        self.overruns = []
        self.bad_indices = []

    def can_start(self, cycle):
        if self.last_start is None:
            return True
        since = cycle - self.last_start
        return since == 8 or since >= 15

    def eligible(self, cycle):
        blocked = None
        if self.last_start is not None and cycle - self.last_start == 8:
            blocked = self.last_reference
        return [r for r in range(REFERENCES)
                if self.pending[r] is not None and r != blocked]

    def pick(self, candidates):
        for step in range(1, REFERENCES + 1):
            reference = (self.last_pick + step) % REFERENCES
            if reference in candidates:
                return reference
        return None

    def step(self, cycle, writes):
        # pick first, so a slot freed in this cycle takes this cycle's write
        if self.can_start(cycle):
            reference = self.pick(self.eligible(cycle))
            if reference is not None:
                timestamp = self.pending[reference]
                self.pending[reference] = None
                word = self.references[reference].update(timestamp)
                self.starts.append(Start(cycle, reference, word))
                self.last_start = cycle
                self.last_reference = reference
                self.last_pick = reference

        for reference, timestamp in writes:
            if reference >= REFERENCES:
                self.bad_indices.append(cycle)
            elif self.pending[reference] is not None:
                self.overruns.append((cycle, reference))
            else:
                self.pending[reference] = timestamp

    def run(self, samples):
        """Play (presentation cycle, reference, timestamp) samples to the end."""
        writes = {}
        for cycle, reference, timestamp in samples:
            writes.setdefault(cycle + SLOT_WRITE_DELAY, []).append((reference, timestamp))
        cycle = 0
        last_write = max(writes) if writes else 0
        while cycle <= last_write or any(slot is not None for slot in self.pending):
            self.step(cycle, writes.get(cycle, []))
            cycle += 1
        return self.starts
