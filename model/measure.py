"""Measurement path model"""

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK46 = (1 << 46) - 1
MASK40 = (1 << 40) - 1
MASK27 = (1 << 27) - 1

NCO_AMPLITUDE = 32767
TABLE_BITS = 10
TABLE_SIZE = 1 << TABLE_BITS

EPOCH_SAMPLES = 1024
PRODUCT_SHIFT = 12

CORDIC_ITERATIONS = 16
CORDIC_GUARD = 4
ANGLE_BITS = 24
FIXED = 64


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# fixed-point constants with FIXED fraction bits
def _atan_fixed(numerator_shift):
    """atan(2^-shift) in FIXED fraction bits of a radian, by its series."""
    one = 1 << (FIXED + 16)
    x = one >> numerator_shift
    if numerator_shift == 0:
        # atan(1) = 4 atan(1/5) - atan(1/239)
        return (4 * _atan_inverse(5) - _atan_inverse(239)) >> 16
    total = 0
    term = x
    power = x
    k = 0
    while term:
        term = power // (2 * k + 1)
        total += -term if k & 1 else term
        power = power * x // one * x // one
        k += 1
    return total >> 16


def _atan_inverse(n):
    one = 1 << (FIXED + 16)
    total = 0
    power = one // n
    k = 0
    while power:
        term = power // (2 * k + 1)
        total += -term if k & 1 else term
        power //= n * n
        k += 1
    return total


PI_FIXED = 4 * _atan_fixed(0)


def _sin_fixed(angle):
    """sin of angle (FIXED fraction bits of a radian, |angle| <= pi/2)."""
    one = 1 << FIXED
    total = 0
    term = angle
    k = 1
    while term:
        total += term
        term = -term * angle // one * angle // one // ((k + 1) * (k + 2))
        k += 2
    return total


def _round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def sine_table():
    """Quarter-wave table: round(A sin(2 pi (k + 0.5) / 4096)), k = 0..1023."""
    table = []
    for k in range(TABLE_SIZE):
        angle = PI_FIXED * (2 * k + 1) // (4 * TABLE_SIZE)
        table.append(_round_div(NCO_AMPLITUDE * _sin_fixed(angle), 1 << FIXED))
    return table


SINE_TABLE = sine_table()


def table_word(index):
    """Signed 16-bit sine word of a 12-bit table index."""
    index &= (4 * TABLE_SIZE) - 1
    quadrant = index >> TABLE_BITS
    offset = index & (TABLE_SIZE - 1)
    if quadrant & 1:
        offset = TABLE_SIZE - 1 - offset
    magnitude = SINE_TABLE[offset]
    return -magnitude if quadrant & 2 else magnitude


def phase_words(phase):
    """(sin, cos) words that the NCO makes from a 32-bit phase."""
    index = (phase & MASK32) >> 20
    return table_word(index), table_word(index + TABLE_SIZE)


class Nco:
    """Cycle model of cmcu_nco on mclk.

    step() is one mclk cycle with epoch_bit = epoch_count[0] in that cycle
    and ftw the active tuning word. Afterwards sin and cos hold the words
    seen during the next cycle.
    """

    def __init__(self, phase=0):
        self.phase = phase & MASK32
        self.address = 0
        self.negate = False
        self.magnitude = 0
        self.magnitude_negate = False
        self.sin_hold = 0
        self.sin = 0
        self.cos = 0

    def step(self, epoch_bit, ftw):
        even = not epoch_bit
        index = (self.phase >> 20) + (TABLE_SIZE if even else 0)
        index &= 4 * TABLE_SIZE - 1
        quadrant = index >> TABLE_BITS
        offset = index & (TABLE_SIZE - 1)
        if quadrant & 1:
            offset = TABLE_SIZE - 1 - offset
        value = -self.magnitude if self.magnitude_negate else self.magnitude
        if even:
            self.sin = self.sin_hold
            self.cos = value
            self.phase = (self.phase + ftw) & MASK32
        else:
            self.sin_hold = value
        self.magnitude = SINE_TABLE[self.address]
        self.magnitude_negate = self.negate
        self.address = offset
        self.negate = bool(quadrant & 2)
        return self.sin, self.cos


def nco(ftw, steps, phase=0):
    """(sin, cos) captured by the phasemeters at mclk_d2 edges 1..steps after reset.

    ftw is one tuning word or a list with one word per accumulator step.
    Edge j ends mclk cycle 2j - 1 and sees the words of the accumulator
    after j - 2 steps, (j - 2) * ftw for a constant word.
    """
    model = Nco(phase)
    words = []
    for j in range(steps):
        word = ftw[j] if isinstance(ftw, (list, tuple)) else ftw
        model.step(0, word)
        words.append((model.sin, model.cos))
        model.step(1, word)
    return words


class Phasemeter:
    """Cycle model of one cmcu_phasemeter on mclk_d2."""

    def __init__(self):
        self.sample = 0
        self.sample_valid = False
        self.sin = 0
        self.cos = 0
        self.product_i = 0
        self.product_q = 0
        self.product_valid = False
        self.valid_1 = False
        self.valid_2 = False
        self.acc_i = [0, 0, 0]
        self.acc_q = [0, 0, 0]
        self.comb_i = 0
        self.comb_q = 0
        self.delay_i = [0, 0, 0]
        self.delay_q = [0, 0, 0]
        self.comb_stage = 0
        self.epoch_bad = True
        self.bad_1 = True
        self.bad_2 = True
        self.pending_valid = False
        self.i_word = 0
        self.q_word = 0
        self.meas_valid = False

    def step(self, sample, sample_valid, enable, sin, cos, dump=False, disturbed=False):
        """One mclk_d2 edge. Returns (i_word, q_word, meas_valid) after it."""
        taken = bool(enable and sample_valid)

        # integrators and the valid mark that travels with the data
        rounded_i = (self.product_i >> 1) + (self.product_i & 1)
        rounded_q = -((self.product_q >> 1) + (self.product_q & 1))
        new_acc_i = [(self.acc_i[0] + rounded_i) & MASK46,
                     (self.acc_i[1] + (self.acc_i[0] >> 6)) & MASK40,
                     (self.acc_i[2] + (self.acc_i[1] >> 8)) & MASK32]
        new_acc_q = [(self.acc_q[0] + rounded_q) & MASK46,
                     (self.acc_q[1] + (self.acc_q[0] >> 6)) & MASK40,
                     (self.acc_q[2] + (self.acc_q[1] >> 8)) & MASK32]

        # comb, one stage per edge with a rotating delay line
        comb_i, comb_q = self.comb_i, self.comb_q
        delay_i, delay_q = self.delay_i, self.delay_q
        comb_stage = self.comb_stage
        i_word, q_word, meas_valid = self.i_word, self.q_word, self.meas_valid
        epoch_bad = self.epoch_bad or not self.valid_2
        bad_1, bad_2, pending = self.bad_1, self.bad_2, self.pending_valid
        if dump or comb_stage in (1, 2):
            minuend_i = self.acc_i[2] >> 5 if dump else self.comb_i
            minuend_q = self.acc_q[2] >> 5 if dump else self.comb_q
            comb_i = (minuend_i - self.delay_i[0]) & MASK27
            comb_q = (minuend_q - self.delay_q[0]) & MASK27
            delay_i = [self.delay_i[1], self.delay_i[2], minuend_i]
            delay_q = [self.delay_q[1], self.delay_q[2], minuend_q]
        if comb_stage == 3:
            i_word = signed(self.comb_i >> 3, 24)
            q_word = signed(self.comb_q >> 3, 24)
            meas_valid = self.pending_valid
        if dump:
            dump_bad = self.epoch_bad or disturbed
            epoch_bad = not self.valid_2
            bad_1 = dump_bad
            bad_2 = self.bad_1
            pending = not (dump_bad or self.bad_1 or self.bad_2)
            comb_stage = 1
        elif comb_stage:
            comb_stage = (comb_stage + 1) & 3

        # mixer keeps product bits 28..12
        product_i = (self.sample * self.cos) >> PRODUCT_SHIFT
        product_q = (self.sample * self.sin) >> PRODUCT_SHIFT

        self.valid_2 = self.valid_1
        self.valid_1 = self.product_valid
        self.product_valid = self.sample_valid
        self.sample = signed(sample, 14) if taken else 0
        self.sample_valid = taken
        self.sin = signed(sin, 16)
        self.cos = signed(cos, 16)
        self.product_i = product_i
        self.product_q = product_q
        self.acc_i = new_acc_i
        self.acc_q = new_acc_q
        self.comb_i, self.comb_q = comb_i, comb_q
        self.delay_i, self.delay_q = delay_i, delay_q
        self.comb_stage = comb_stage
        self.epoch_bad, self.bad_1, self.bad_2 = epoch_bad, bad_1, bad_2
        self.pending_valid = pending
        self.i_word, self.q_word, self.meas_valid = i_word, q_word, meas_valid
        return i_word, q_word, meas_valid

    def epoch(self, samples, valids, words, disturbed=False, enable=True):
        """Run the 1,024 mclk_d2 edges of one epoch, the last one dumping.

        words holds the (sin, cos) pair captured with each sample. Returns
        (i_word, q_word, meas_valid) once the comb has finished, which the
        RTL shows from the third edge of the next epoch on.
        """
        assert len(samples) == len(valids) == len(words) == EPOCH_SAMPLES
        for n in range(EPOCH_SAMPLES):
            last = n == EPOCH_SAMPLES - 1
            sin, cos = words[n]
            self.step(samples[n], valids[n], enable, sin, cos, dump=last,
                      disturbed=disturbed and last)
        comb_i = (self.comb_i - self.delay_i[0]) & MASK27
        comb_i = (comb_i - self.delay_i[1]) & MASK27
        comb_q = (self.comb_q - self.delay_q[0]) & MASK27
        comb_q = (comb_q - self.delay_q[1]) & MASK27
        return (signed(comb_i >> 3, 24), signed(comb_q >> 3, 24), self.pending_valid)


def _atan_table():
    table = []
    for i in range(CORDIC_ITERATIONS):
        radians = _atan_fixed(i)
        table.append(_round_div(radians << ANGLE_BITS, 2 * PI_FIXED))
    return table


ATAN_TABLE = _atan_table()


def cordic_angle(i_word, q_word):
    """16-bit angle of (I, Q) as a fraction of a cycle, by the RTL's vectoring CORDIC."""
    x = signed(i_word, 24)
    y = signed(q_word, 24)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    x <<= CORDIC_GUARD
    y <<= CORDIC_GUARD
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    z &= (1 << ANGLE_BITS) - 1
    return ((z + (1 << (ANGLE_BITS - 17))) >> (ANGLE_BITS - 16)) & MASK16


class Unwrap:
    """Per-channel unwrap state."""

    def __init__(self):
        self.phase = 0
        self.seeded = False

    def update(self, angle, valid):
        if valid:
            if not self.seeded:
                self.phase = angle & MASK16
                self.seeded = True
            else:
                step = signed(angle - self.phase, 16)
                self.phase = (self.phase + step) & MASK32
        return self.phase


def unwrap(phase, seeded, angle, valid):
    """Functional form of Unwrap.update: returns (phase, seeded)."""
    state = Unwrap()
    state.phase, state.seeded = phase, seeded
    state.update(angle, valid)
    return state.phase, state.seeded


def output_phase(unwrapped, offset):
    return (unwrapped + offset) & MASK32


def history_word(phase, valid):
    return (phase & (MASK32 - 1)) | (1 if valid else 0)


def _cos_fixed(phase):
    """cos(2 pi phase / 2^32) with FIXED fraction bits."""
    phase &= MASK32
    quadrant = phase >> 30
    within = phase & ((1 << 30) - 1)
    if quadrant & 1:
        within = (1 << 30) - within
    angle = PI_FIXED * within >> 31
    # cos(a) = sin(pi/2 - a)
    value = _sin_fixed((PI_FIXED >> 1) - angle)
    return -value if quadrant in (1, 2) else value


def beat_samples(amplitude, frequency, phase, count, start=0, noise=None):
    """ADC samples of a beat note, 14-bit two's complement values.

    Sample n is round(amplitude * cos(2 pi (phase + frequency * n) / 2^32))
    plus noise[n] when a noise sequence is given, clipped to 14 bits. The
    frequency is in cycles per sample as a 32-bit word. n runs from start.
    """
    samples = []
    for n in range(start, start + count):
        value = _round_div(amplitude * _cos_fixed(phase + frequency * n), 1 << FIXED)
        if noise is not None:
            value += noise[n - start]
        samples.append(max(-8192, min(8191, value)))
    return samples


def noise_sequence(count, seed, amplitude):
    """Deterministic noise in [-amplitude, amplitude] from a 32-bit LCG."""
    state = seed & MASK32
    values = []
    for _ in range(count):
        state = (1664525 * state + 1013904223) & MASK32
        values.append((state >> 8) % (2 * amplitude + 1) - amplitude)
    return values
