# Thuban-TIC calibration model

import math

from tic_model import (LANES, GAIN_UNITY, CoefficientSet, clamp, sat16, sat32,
                       table_entry_taps, turn_outputs)

PHASE_BITS = 24
PHASE_MODULUS = 1 << PHASE_BITS
CORDIC_STEPS = 20
TWO_PI_Q16 = 411775


def quarter_sine():
    return [math.floor(32767 * math.sin(2 * math.pi * k / 1024) + 0.5) for k in range(257)]


QUARTER = quarter_sine()


def sine_cosine(index):
    quadrant = (index >> 8) & 3
    remainder = index & 255
    if quadrant == 0:
        return QUARTER[remainder], QUARTER[256 - remainder]
    if quadrant == 1:
        return QUARTER[256 - remainder], -QUARTER[remainder]
    if quadrant == 2:
        return -QUARTER[remainder], -QUARTER[256 - remainder]
    return -QUARTER[256 - remainder], QUARTER[remainder]


def ceil_log2(value):
    return (value - 1).bit_length()


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sweep(record, step4, turns_log2):
    """SWEEP: normalized correlation of one record against a phase ramp."""
    buckets = len(record)
    real = 0
    imaginary = 0
    for j in range(buckets):
        index = ((j * step4) % PHASE_MODULUS) >> 14
        sine, cosine = sine_cosine(index)
        real += record[j] * cosine
        imaginary -= record[j] * sine
    shift = turns_log2 + ceil_log2(buckets) + 7
    return sat32(round_shift(real, shift)), sat32(round_shift(imaginary, shift))


def sweep_empty(record, first, count, turns_log2):
    """SWEEP_EMPTY: normalized sum over the empty buckets, phase held at zero."""
    if count == 0 or first + count > len(record):
        return 0, 0
    real = 0
    for j in range(first, first + count):
        real += record[j] * 32767
    shift = turns_log2 + ceil_log2(count) + 7
    return sat32(round_shift(real, shift)), 0


def cordic_angles():
    return [math.floor(math.atan(2.0 ** -k) / (2 * math.pi) * PHASE_MODULUS + 0.5)
            for k in range(CORDIC_STEPS)]


ANGLES = cordic_angles()


def cordic_rotate(x, y, theta):
    """Rotate (x, y) counter-clockwise by theta turns * 2^24, CORDIC gain left in."""
    x <<= 4
    y <<= 4
    quadrant = (theta >> 22) & 3
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    angle = theta & ((1 << 22) - 1)
    for k in range(CORDIC_STEPS):
        if angle >= 0:
            x, y, angle = x - (y >> k), y + (x >> k), angle - ANGLES[k]
        else:
            x, y, angle = x + (y >> k), y - (x >> k), angle + ANGLES[k]
    return sat32(x >> 4), sat32(y >> 4)


def harmonic_constants(harmonic, buckets):
    """Return (step, step4, G), or None when the harmonic is skipped."""
    if harmonic == 0 or harmonic == buckets or harmonic >= 2 * buckets:
        return None
    step = (harmonic * PHASE_MODULUS + 2 * buckets) // (4 * buckets)
    step4 = (4 * step) % PHASE_MODULUS
    skew_gain = (4 * buckets << 28) // (harmonic * TWO_PI_Q16)
    return step, step4, skew_gain


def sign(value):
    return (value > 0) - (value < 0)


def truncated_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def magnitude(pair):
    large = max(abs(pair[0]), abs(pair[1]))
    small = min(abs(pair[0]), abs(pair[1]))
    return large + (small >> 1)


def solve_harmonic(bins, threshold, skew_gain):
    """Gain and skew errors of one harmonic: {lane: (g, t)} for qualified lanes, empty if skipped."""
    magnitudes = [magnitude(pair) for pair in bins]
    largest = max(magnitudes)
    qualified = [i for i in range(LANES)
                 if magnitudes[i] > 0 and magnitudes[i] * 256 >= threshold * largest]
    count = len(qualified)
    if count < 2:
        return {}

    # Scale the qualified bins to 16 bits
    peak = max(max(abs(bins[i][0]), abs(bins[i][1])) for i in qualified)
    shift = 0
    while (peak >> shift) > 32767:
        shift += 1
    scaled = {i: (bins[i][0] >> shift, bins[i][1] >> shift) for i in qualified}

    # Form the reference and its power
    reference_real = sum(scaled[i][0] for i in qualified)
    reference_imaginary = sum(scaled[i][1] for i in qualified)
    power = reference_real ** 2 + reference_imaginary ** 2
    if power == 0:
        return {}

    errors = {}
    for i in qualified:
        difference_real = count * scaled[i][0] - reference_real
        difference_imaginary = count * scaled[i][1] - reference_imaginary
        product_real = difference_real * reference_real + difference_imaginary * reference_imaginary
        product_imaginary = difference_imaginary * reference_real - difference_real * reference_imaginary
        gain_error = sign(product_real) * min((abs(product_real) << 16) // power, 32767)
        phase_error = sign(product_imaginary) * min((abs(product_imaginary) << 16) // power, 32767)
        skew_error = clamp((phase_error * skew_gain) >> 12, -32767, 32767)
        errors[i] = (gain_error, skew_error)
    return errors


class Bank:
    """Offset (s16), gain (u16) and skew (s16) of every lane."""

    def __init__(self, offsets=None, gains=None, skews=None):
        self.offsets = list(offsets) if offsets else [0] * LANES
        self.gains = list(gains) if gains else [GAIN_UNITY] * LANES
        self.skews = list(skews) if skews else [0] * LANES

    def copy(self):
        return Bank(self.offsets, self.gains, self.skews)

    def index(self, lane):
        return clamp(128 + (self.skews[lane] >> 8), 0, 255)

    def words(self):
        result = []
        for lane in range(LANES):
            result.append(self.offsets[lane] & 0xFFFF)
            result.append(self.gains[lane] & 0xFFFF)
            result.append(self.skews[lane] & 0xFFFF)
        return result


def bank_set(bank, table, taps):
    """Coefficient set the loader writes for a bank; table maps entry -> taps (Lagrange when absent)."""
    rows = []
    for lane in range(LANES):
        entry = bank.index(lane)
        rows.append(list(table[entry]) if entry in table else table_entry_taps(entry, taps))
    return CoefficientSet(bank.offsets, bank.gains, rows)


def update_bank(bank, offset_sums, gain_sums, skew_sums, counts, fill_balanced,
                shift_gain, shift_skew, shift_offset):
    """Step 4 of a measurement: the new bank."""
    result = bank.copy()
    for lane in range(LANES):
        result.offsets[lane] = sat16(bank.offsets[lane] + round_shift(offset_sums[lane], 8 + shift_offset))
        if fill_balanced and counts[lane] > 0:
            gain_average = truncated_divide(gain_sums[lane], counts[lane])
            skew_average = truncated_divide(skew_sums[lane], counts[lane])
            result.gains[lane] = clamp(bank.gains[lane] - round_shift(gain_average, 2 + shift_gain), 0, 65535)
            result.skews[lane] = sat16(bank.skews[lane] - round_shift(skew_average, shift_skew))
    return result


class MeasureConfig:

    def __init__(self, buckets, turns_log2, harmonics, threshold=64, empty_first=0, empty_count=0,
                 fill_balanced=1, shift_gain=2, shift_skew=2, shift_offset=2):
        self.buckets = buckets
        self.turns_log2 = turns_log2
        self.harmonics = list(harmonics)
        self.threshold = threshold
        self.empty_first = empty_first
        self.empty_count = empty_count
        self.fill_balanced = fill_balanced
        self.shift_gain = shift_gain
        self.shift_skew = shift_skew
        self.shift_offset = shift_offset


def lane_records(turn_samples, coefficients, turns_log2):
    """Accumulated record of every partition after 2^n identical turns."""
    outputs = turn_outputs(turn_samples, coefficients)
    buckets = len(turn_samples) // LANES
    return [[outputs[LANES * j + lane] << turns_log2 for j in range(buckets)] for lane in range(LANES)]


def measure(bank, turn_samples, config, table, taps):
    """One complete measurement; returns (new bank, bin words {h*4+i: (re, im)})."""
    coefficients = bank_set(bank, table, taps)
    records = lane_records(turn_samples, coefficients, config.turns_log2)
    buckets = config.buckets
    assert len(records[0]) == buckets

    # Sweep and solve every harmonic
    gain_sums = [0] * LANES
    skew_sums = [0] * LANES
    counts = [0] * LANES
    bins = {}
    for h, harmonic in enumerate(config.harmonics):
        constants = harmonic_constants(harmonic, buckets)
        if constants is None:
            continue
        step, step4, skew_gain = constants
        rotated = []
        for lane in range(LANES):
            real, imaginary = sweep(records[lane], step4, config.turns_log2)
            theta = (-lane * step) % PHASE_MODULUS
            rotated.append(cordic_rotate(real, imaginary, theta))
            bins[h * LANES + lane] = rotated[-1]
        if not config.fill_balanced:
            continue
        for lane, (gain_error, skew_error) in solve_harmonic(rotated, config.threshold, skew_gain).items():
            gain_sums[lane] += gain_error
            skew_sums[lane] += skew_error
            counts[lane] += 1

    # Sweep the empty buckets
    offset_sums = [sweep_empty(records[lane], config.empty_first, config.empty_count,
                               config.turns_log2)[0] for lane in range(LANES)]

    new_bank = update_bank(bank, offset_sums, gain_sums, skew_sums, counts, config.fill_balanced,
                           config.shift_gain, config.shift_skew, config.shift_offset)
    return new_bank, bins


def run_calibration(bank, turn_samples, config, table, taps, measurements):
    """Banks and bins after each of a run of back-to-back measurements."""
    history = []
    for _ in range(measurements):
        bank, bins = measure(bank, turn_samples, config, table, taps)
        history.append((bank, bins))
    return history
