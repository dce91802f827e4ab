# Thuban-TIC data path model

from fractions import Fraction

LANES = 4
GAIN_UNITY = 16384
TAP_UNITY = 16384
LATENCY = 11


def center_of(taps):
    return (taps - 1) // 2


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class CoefficientSet:
    """Offsets and gains per lane, taps per partition."""

    def __init__(self, offsets, gains, taps):
        self.offsets = list(offsets)
        self.gains = list(gains)
        self.taps = [list(row) for row in taps]
        for value in self.offsets:
            assert -32768 <= value <= 32767
        for value in self.gains:
            assert 0 <= value <= 65535
        for row in self.taps:
            for value in row:
                assert -32768 <= value <= 32767

    @property
    def tap_count(self):
        return len(self.taps[0])

    def __eq__(self, other):
        return (self.offsets, self.gains, self.taps) == (other.offsets, other.gains, other.taps)


def identity_set(taps):
    row = [0] * taps
    row[center_of(taps)] = TAP_UNITY
    return CoefficientSet([0] * LANES, [GAIN_UNITY] * LANES, [row] * LANES)


def correct_sample(sample, offset, gain):
    difference = sample * 16 - offset
    return sat16((difference * gain + 8192) >> 14)


def filter_output(corrected, taps):
    accumulator = 0
    for value, tap in zip(corrected, taps):
        accumulator += value * tap
    return sat16((accumulator + 8192) >> 14)


def output_sample(read_sample, position, lane, coefficients):
    # Correct every window sample with the output's own set
    taps = coefficients.taps[lane]
    center = center_of(len(taps))
    corrected = []
    for t in range(len(taps)):
        index = position + t - center
        corrected.append(correct_sample(read_sample(index),
                                        coefficients.offsets[index % LANES],
                                        coefficients.gains[index % LANES]))
    return filter_output(corrected, taps)


def stream_outputs(samples, set_of_cycle):
    """Outputs y(4k+i) of a finite stream; samples outside it read as zero."""
    count = len(samples)

    def read_sample(index):
        if 0 <= index < count:
            return samples[index]
        return 0

    outputs = []
    for cycle in range(count // LANES):
        coefficients = set_of_cycle(cycle)
        row = []
        for lane in range(LANES):
            row.append(output_sample(read_sample, LANES * cycle + lane, lane, coefficients))
        outputs.append(row)
    return outputs


def turn_outputs(samples, coefficients):
    """Outputs of one turn of an input that repeats every len(samples) samples."""
    count = len(samples)

    def read_sample(index):
        return samples[index % count]

    return [output_sample(read_sample, n, n % LANES, coefficients) for n in range(count)]


def apply_schedule(sets_by_cycle):
    """Return a lookup that gives, for cycle k, the set applied at the latest start cycle <= k."""
    starts = sorted(sets_by_cycle)

    def set_of_cycle(cycle):
        chosen = sets_by_cycle[starts[0]]
        for start in starts:
            if start <= cycle:
                chosen = sets_by_cycle[start]
        return chosen

    return set_of_cycle


def lagrange_taps(delay, taps):
    """Fractional delay taps h_t for the value at n + delay, quantized to Q2.14."""
    center = center_of(taps)
    delay = Fraction(delay)
    result = []
    for t in range(taps):
        weight = Fraction(1)
        for s in range(taps):
            if s != t:
                weight *= (delay - (s - center)) / Fraction((t - center) - (s - center))
        quantized = (weight * TAP_UNITY + Fraction(1, 2)).__floor__()
        result.append(sat16(quantized))
    return result


def table_entry_taps(entry, taps):
    return lagrange_taps(Fraction(entry - 128, 256), taps)


def pack_input(lane_samples, marker):
    value = 0
    for lane, sample in enumerate(lane_samples):
        value |= to_unsigned(sample, 12) << (12 * lane)
    return (int(bool(marker)) << 48) | value


def pack_output(lane_outputs, marker):
    value = 0
    for lane, sample in enumerate(lane_outputs):
        value |= to_unsigned(sample, 16) << (16 * lane)
    return (int(bool(marker)) << 64) | value
