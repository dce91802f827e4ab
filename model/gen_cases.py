#!/usr/bin/env python3
# Thuban-TIC test case generator

import argparse
import os
import re
import sys

# Pin the numerical library to four threads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tic_model import (LANES, GAIN_UNITY, center_of, identity_set, stream_outputs, apply_schedule,
                       table_entry_taps)
from tic_calibration import (PHASE_MODULUS, Bank, MeasureConfig, bank_set, cordic_rotate, harmonic_constants,
                             lane_records, run_calibration, solve_harmonic, sweep)
from tic_signal import adc_samples
from tic_vectors import (ApbScript, CTRL, TURN, MEASURE, STEP, EMPTY, COMMAND, harmonic_address,
                         write_lines, input_lines, expect_lines, bank_lines, bin_lines, params_lines)

KIND_STREAM = 0
KIND_APPLY_STEP = 1
KIND_CALIBRATION = 2


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


def periodic_markers(cycles, first, buckets):
    return [1 if k >= first and (k - first) % buckets == 0 else 0 for k in range(cycles)]


def marker_cycles(markers):
    return [k for k, marker in enumerate(markers) if marker]


def stream_params(taps, kind, band, buckets, cycles, first_marker, set_start, extra=()):
    return params_lines([taps, kind, band, buckets, cycles, first_marker, set_start] + list(extra))


def custom_taps(pattern, taps):
    """Taps taken from a pattern indexed by position t - CENTER (-3..3)."""
    center = center_of(taps)
    return [pattern[t - center + 3] for t in range(taps)]


def train_fill(turn_length, start, length, charge=1.0, droop=0.0, ripple=0.0, seed=0):
    random = numpy.random.default_rng(seed)
    fill = numpy.zeros(turn_length)
    position = numpy.arange(length)
    fill[start:start + length] = charge * (1 - droop * position / length) * (1 + ripple * random.standard_normal(length))
    return fill


def write_case(root, name, files):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".hex"):
            os.remove(os.path.join(folder, old))
    sizes = []
    for file_name, lines in files.items():
        write_lines(folder, file_name, lines)
        sizes.append("%s %d" % (file_name, len(lines)))
    print("    written %s" % ", ".join(sizes))


# Workload streams

def workload_case(taps, band, buckets, train, gains, offsets, skews, bank, cycles, first_marker, seed):
    turn_length = LANES * buckets
    fill = train_fill(turn_length, 0, train, droop=0.15, ripple=0.05, seed=seed)
    fill[train // 2] = 1.5
    samples = adc_samples(fill, LANES * cycles, 1400.0, gains, offsets, skews, noise=1.5, seed=seed + 1)
    markers = periodic_markers(cycles, first_marker, buckets)
    programmed = bank_set(bank, {}, taps)

    # Apply at the first marker (band H) or at once by the band switch (band L)
    set_start = first_marker if band == 0 else 0
    outputs = stream_outputs(samples, apply_schedule({0: identity_set(taps), set_start: programmed}))
    entries = {bank.index(lane): programmed.taps[lane] for lane in range(LANES)}
    check(len(set(entries)) == LANES, "workload lanes must use distinct table entries")
    for row in programmed.taps:
        check(row.count(0) < taps - 1, "workload taps must be non-trivial")

    apb = ApbScript()
    apb.write(TURN[band], buckets)
    apb.table(entries)
    apb.bank(band, bank)
    if band == 0:
        apb.write(CTRL, 0)
        apb.write(COMMAND, 1)
    else:
        apb.write(CTRL, 1)
    return {
        "apb.hex": apb.lines(),
        "input.hex": input_lines(samples, markers),
        "expect.hex": expect_lines(outputs, markers),
        "params.hex": stream_params(taps, KIND_STREAM, band, buckets, cycles, first_marker, set_start,
                                    sorted(entries)),
    }


def workload_h(taps):
    gains = (1.0, 1.018, 0.987, 1.009)
    offsets = (3.25, -5.5, 1.75, -2.0)
    skews = (0.012, 0.035, -0.021, 0.016)
    bank = Bank([round(16 * value) for value in offsets],
                [round(GAIN_UNITY / value) for value in gains],
                [round(-value * 65536) for value in skews])
    return workload_case(taps, 0, 248, 870, gains, offsets, skews, bank, 3000, 16, 11)


def workload_l(taps):
    gains = (0.992, 1.0, 1.013, 0.995)
    offsets = (-1.5, 2.75, -4.25, 6.0)
    skews = (-0.018, 0.009, 0.027, -0.031)
    bank = Bank([round(16 * value) for value in offsets],
                [round(GAIN_UNITY / value) for value in gains],
                [round(-value * 65536) for value in skews])
    return workload_case(taps, 1, 160, 560, gains, offsets, skews, bank, 3000, 16, 21)


# Impulses through distinct taps

IMPULSE_TAPS = [
    [-310, 1234, -2345, 12000, 3456, -567, 211],
    [157, -890, 4100, 13500, -1700, 960, -95],
    [-402, -7000, 13000, 21000, 11000, -9000, 333],
    [88, 2200, -3300, 15000, 2700, -1100, -170],
]

IMPULSE_ENTRIES = (200, 77, 150, 9)


def impulse_set(taps):
    bank = Bank([0] * LANES, [GAIN_UNITY, GAIN_UNITY, GAIN_UNITY, 24576],
                [(entry - 128) * 256 for entry in IMPULSE_ENTRIES])
    table = {entry: custom_taps(IMPULSE_TAPS[lane], taps) for lane, entry in enumerate(IMPULSE_ENTRIES)}
    return bank, table


def impulse_samples(cycles, first_impulse):
    """Isolated impulses, then full-scale patterns that saturate z and y."""
    samples = [0] * (LANES * cycles)
    amplitude = 1000
    position = LANES * first_impulse
    serial = 0
    while position < LANES * (cycles - 40):
        for lane in range(LANES):
            sign = 1 if serial % 2 == 0 else -1
            samples[position + lane] = sign * (amplitude + 37 * (serial % 28))
            serial += 1
            position += 16
    for start, level in ((position + 24, 2047), (position + 48, -2048)):
        samples[start - 1] = min(-level, 2047)
        samples[start:start + 3] = [level] * 3
        samples[start + 3] = min(-level, 2047)
    for start in range(position + 72, position + 88):
        samples[start] = 2047 if start % 2 == 0 else -2048
    return samples


def impulse(taps):
    cycles = 400
    buckets = 64
    first_marker = 4
    bank, table = impulse_set(taps)
    samples = impulse_samples(cycles, first_marker + 2)
    markers = periodic_markers(cycles, first_marker, buckets)
    programmed = bank_set(bank, table, taps)
    outputs = stream_outputs(samples, apply_schedule({0: identity_set(taps), first_marker: programmed}))

    # Confirm that every sample fits the ADC word
    check(all(-2048 <= value <= 2047 for value in samples), "impulse samples exceed 12 bits")

    # Confirm the earliest tap of partition 0 reaches back into cycle k-1
    center = center_of(taps)
    cycle = next(k for k in range(first_marker + 1, cycles) if samples[4 * k - center] != 0)
    weight = programmed.taps[0][0]
    gain = programmed.gains[(LANES - center) % LANES]
    corrected = max(-32768, min(32767, (samples[4 * cycle - center] * 16 * gain + 8192) >> 14))
    expected = (corrected * weight + 8192) >> 14
    check(outputs[cycle][0] == expected, "impulse at x(4k-%d) does not show tap -%d" % (center, center))

    # Confirm both saturations occur
    flat = [value for row in outputs for value in row]
    check(32767 in flat and -32768 in flat, "impulse case does not reach output saturation")

    apb = ApbScript()
    apb.write(TURN[0], buckets)
    apb.table(table)
    apb.bank(0, bank)
    apb.write(CTRL, 0)
    apb.write(COMMAND, 1)
    return {
        "apb.hex": apb.lines(),
        "input.hex": input_lines(samples, markers),
        "expect.hex": expect_lines(outputs, markers),
        "params.hex": stream_params(taps, KIND_STREAM, 0, buckets, cycles, first_marker, first_marker,
                                    sorted(table)),
    }


# Coefficient step at a marker

def apply_step(taps):
    cycles = 1200
    buckets = 64
    first_marker = 8
    issue_line = 600
    turn_length = LANES * buckets
    fill = train_fill(turn_length, 0, 200, droop=0.1, ripple=0.05, seed=31)
    samples = adc_samples(fill, LANES * cycles, 1200.0, (1.0, 0.8, 1.0, 1.0), (20.0, -15.0, 12.0, 25.0),
                          (0.0, 0.0, 0.0, 0.0), noise=2.0, seed=32)
    markers = periodic_markers(cycles, first_marker, buckets)
    old_bank = Bank([320, -240, 192, 400], [GAIN_UNITY] * LANES, [-2560, 1536, -768, 3072])
    new_bank = Bank([320, -240, 96, 400], [GAIN_UNITY, 20480, GAIN_UNITY, GAIN_UNITY], [2048, -3584, 1280, -1792])
    old_set = bank_set(old_bank, {}, taps)
    new_set = bank_set(new_bank, {}, taps)
    check(old_set.gains[1] == GAIN_UNITY and new_set.gains[1] == 20480, "lane 1 gain must step from 1.0 to 1.25")
    for lane in range(LANES):
        check(old_set.taps[lane] != new_set.taps[lane], "every partition must change taps")
    old_outputs = stream_outputs(samples, apply_schedule({0: identity_set(taps), first_marker: old_set}))
    new_outputs = stream_outputs(samples, apply_schedule({0: new_set}))

    # Make every line after the issue tell the two sets apart
    for k in range(issue_line, cycles):
        check(old_outputs[k] != new_outputs[k], "old and new outputs agree on line %d" % k)

    entries = {}
    for bank, coefficients in ((old_bank, old_set), (new_bank, new_set)):
        for lane in range(LANES):
            entries[bank.index(lane)] = coefficients.taps[lane]
    apb = ApbScript()
    apb.write(TURN[0], buckets)
    apb.table(entries)
    apb.bank(0, old_bank)
    apb.write(CTRL, 0)
    apb.write(COMMAND, 1)
    apb_new = ApbScript()
    apb_new.bank(0, new_bank)
    apb_new.write(COMMAND, 1)
    last_marker = marker_cycles(markers)[-1]
    return {
        "apb.hex": apb.lines(),
        "apb_new.hex": apb_new.lines(),
        "input.hex": input_lines(samples, markers),
        "expect_old.hex": expect_lines(old_outputs, markers),
        "expect_new.hex": expect_lines(new_outputs, markers),
        "params.hex": stream_params(taps, KIND_APPLY_STEP, 0, buckets, cycles, first_marker, first_marker,
                                    [issue_line, last_marker] + sorted(entries)),
    }


# Calibration runs

def cycle_bound(config, measurements, writes):
    buckets = config.buckets
    sweeps = len(config.harmonics) + 1
    per_measurement = ((1 << config.turns_log2) + 4) * buckets + sweeps * (buckets + 64) + 512
    return 2 * (measurements * per_measurement + 64 * writes)


def calibration_case(taps, samples, config, measurements, figures_of, start=None, extra=0):
    """Run the model, load the table entries it selects, and return the case files with its figures.

    A start bank is written and applied before calibration starts; extra measurements add records that the bench
    does not compare as banks.
    """
    initial = start if start is not None else Bank()
    history = run_calibration(initial, samples, config, {}, taps, measurements + extra)
    banks = [bank for bank, _ in history]
    entries = set()
    for bank in [initial] + banks:
        for lane in range(LANES):
            index = bank.index(lane)
            entries.update(entry for entry in (index - 1, index, index + 1) if 0 <= entry <= 255)
    figures = figures_of(banks)

    apb = ApbScript()
    apb.write(TURN[0], config.buckets)
    apb.write(MEASURE, config.turns_log2 | (len(config.harmonics) - 1) << 8 | config.threshold << 16)
    step = config.shift_gain | config.shift_skew << 4 | config.shift_offset << 8
    apb.write(STEP, step)
    apb.write(EMPTY, config.empty_first | config.empty_count << 16)
    for h, harmonic in enumerate(config.harmonics):
        apb.write(harmonic_address(0, h), harmonic)
    apb.table({entry: table_entry_taps(entry, taps) for entry in entries})
    if start is not None:
        apb.bank(0, start)
        apb.write(COMMAND, 1)
    apb.write(CTRL, 0x2 | config.fill_balanced << 2)

    markers = periodic_markers(config.buckets, 0, config.buckets)
    params = [taps, KIND_CALIBRATION, 0, config.buckets, config.buckets, 0, 0,
              measurements, config.turns_log2, len(config.harmonics), config.fill_balanced, config.threshold,
              config.empty_first, config.empty_count, step,
              cycle_bound(config, measurements + extra, len(apb.writes))]
    return {
        "apb.hex": apb.lines(),
        "input.hex": input_lines(samples, markers),
        "banks.hex": bank_lines(banks),
        "bins.hex": bin_lines(history, len(config.harmonics)),
        "params.hex": params_lines(params + figures),
    }


def effective_gains(bank, adc_gains):
    return [adc_gains[lane] * bank.gains[lane] / GAIN_UNITY for lane in range(LANES)]


def gain_spread(bank, adc_gains):
    gains = effective_gains(bank, adc_gains)
    return (max(gains) - min(gains)) / (sum(gains) / LANES)


def balanced_fill(turn_length, harmonics, depths, phases):
    bucket = numpy.arange(turn_length)
    fill = numpy.ones(turn_length)
    for harmonic, depth, phase in zip(harmonics, depths, phases):
        fill += depth * numpy.cos(2 * numpy.pi * harmonic * bucket / turn_length + phase)
    return fill


def converge_gain(taps):
    buckets = 64
    adc_gains = (1.0, 1.01, 1.0, 1.0)
    fill = balanced_fill(LANES * buckets, (5, 13), (0.45, 0.4), (0.0, 1.1))
    samples = adc_samples(fill, LANES * buckets, 1050.0, adc_gains, noise=0.5, seed=41)
    config = MeasureConfig(buckets, 1, [5, 0, 13, 64, 128], threshold=64, fill_balanced=1)
    measurements = 16

    def figures(banks):
        spreads = [gain_spread(bank, adc_gains) for bank in banks]
        initial = gain_spread(Bank(), adc_gains)
        print("    gain spread %.4f %% at start, %.4f %% after %d measurements"
              % (100 * initial, 100 * spreads[-1], len(banks)))
        check(spreads[-1] < 0.0005, "gain spread %.4f %% is not below 0.05 %%" % (100 * spreads[-1]))
        below = next(k for k in range(len(spreads)) if all(value < 0.0005 for value in spreads[k:]))
        return [round(1e6 * spreads[-1]), below + 1]

    return calibration_case(taps, samples, config, measurements, figures)


def skew_spread(bank, adc_skews):
    residuals = [adc_skews[lane] + bank.skews[lane] / 65536 for lane in range(LANES)]
    return max(residuals) - min(residuals)


def skew_terms(bank, samples, config, taps):
    """Sums of the skew terms and the qualified harmonic count of every lane, as one measurement forms them."""
    records = lane_records(samples, bank_set(bank, {}, taps), config.turns_log2)
    sums = [0] * LANES
    counts = [0] * LANES
    for harmonic in config.harmonics:
        constants = harmonic_constants(harmonic, config.buckets)
        if constants is None:
            continue
        step, step4, skew_gain = constants
        rotated = [cordic_rotate(*sweep(records[lane], step4, config.turns_log2), (-lane * step) % PHASE_MODULUS)
                   for lane in range(LANES)]
        for lane, (_, skew_error) in solve_harmonic(rotated, config.threshold, skew_gain).items():
            sums[lane] += skew_error
            counts[lane] += 1
    return sums, counts


def converge_skew(taps):
    buckets = 64
    adc_skews = (0.0, 0.02, -0.015, 0.01)
    fill = balanced_fill(LANES * buckets, (5, 13, 21), (0.45, 0.4, 0.35), (0.0, 1.1, 2.3))
    samples = adc_samples(fill, LANES * buckets, 1050.0, skews=adc_skews, noise=0.5, seed=43)
    config = MeasureConfig(buckets, 1, [5, 13, 21], threshold=64, fill_balanced=1)
    measurements = 16

    # Require three qualified harmonics and a negative skew sum in the first measurement
    # With a power-of-two count the division only shifts the sum, so errors in the sum's upper bits can drop out of
    # the 16-bit average. A count of three and a negative sum keep them in the bank.
    sums, counts = skew_terms(Bank(), samples, config, taps)
    print("    first measurement: skew sums %s over %s qualified harmonics" % (sums, counts))
    check(all(count == 3 for count in counts), "every lane must qualify at all three harmonics")
    check(min(sums) < 0, "no lane has a negative skew sum")

    def figures(banks):
        spreads = [skew_spread(bank, adc_skews) for bank in banks]
        initial = skew_spread(Bank(), adc_skews)
        print("    skew spread %.4f sample at start, %.4f sample after %d measurements"
              % (initial, spreads[-1], len(banks)))
        check(spreads[-1] < initial / 4, "the skew spread does not fall below a quarter of its start")
        return [round(1e4 * initial), round(1e4 * spreads[-1])]

    return calibration_case(taps, samples, config, measurements, figures)


def offset_figures(adc_offsets, label):
    def figures(banks):
        final = banks[-1]
        errors = [abs(final.offsets[lane] / 16 - adc_offsets[lane]) for lane in range(LANES)]
        worst_gain = max(abs(bank.gains[lane] - GAIN_UNITY) for bank in banks for lane in range(LANES))
        worst_skew = max(abs(bank.skews[lane]) for bank in banks for lane in range(LANES))
        print("    %s: offset error at most %.3f code, gains at most %d LSB and skews at most %d LSB from reset"
              % (label, max(errors), worst_gain, worst_skew))
        check(max(errors) < 0.5, "offset error %.3f code is not below 0.5" % max(errors))
        check(worst_gain == 0 and worst_skew == 0, "a gain or skew moved")
        return [round(1000 * max(errors))]
    return figures


def converge_bunches(taps):
    buckets = 248
    turn_length = LANES * buckets
    fill = numpy.zeros(turn_length)
    fill[[0, 248, 496, 744]] = (1.0, 0.93, 1.06, 0.97)
    adc_offsets = (4.3, -6.8, 2.6, -9.4)
    samples = adc_samples(fill, turn_length, 1500.0, offsets=adc_offsets, skews=(0.0, 0.02, -0.015, 0.01),
                          noise=0.7, seed=51)
    config = MeasureConfig(buckets, 2, [1, 2, 3], threshold=64, empty_first=8, empty_count=32,
                           fill_balanced=1, shift_offset=1)
    return calibration_case(taps, samples, config, 8, offset_figures(adc_offsets, "four bunches"))


def converge_train(taps):
    buckets = 248
    turn_length = LANES * buckets
    fill = train_fill(turn_length, 0, 870, droop=0.15, ripple=0.03, seed=61)
    adc_offsets = (-3.7, 5.2, -1.9, 7.6)
    samples = adc_samples(fill, turn_length, 1400.0, offsets=adc_offsets, skews=(0.0, 0.02, -0.015, 0.01),
                          noise=0.7, seed=62)
    config = MeasureConfig(buckets, 0, [1, 2, 3], threshold=64, empty_first=220, empty_count=24,
                           fill_balanced=0, shift_offset=0)
    return calibration_case(taps, samples, config, 8, offset_figures(adc_offsets, "870-bucket train"))


def unbalanced_charge(taps):
    buckets = 16
    turn_length = LANES * buckets
    fill = train_fill(turn_length, 0, 48, droop=0.2, ripple=0.1, seed=71)
    fill[1::4] *= 1.1
    samples = adc_samples(fill, turn_length, 1500.0)
    config = MeasureConfig(buckets, 0, [1, 3, 5], threshold=64, empty_first=13, empty_count=2, fill_balanced=0)

    def figures(banks):
        for bank in banks:
            check(bank.gains == [GAIN_UNITY] * LANES and bank.skews == [0] * LANES,
                  "gain or skew changed with fill_balanced = 0")
        print("    gains and skews unchanged over %d measurements" % len(banks))
        return []

    return calibration_case(taps, samples, config, 6, figures)


def unbalanced_lane(taps):
    buckets = 64
    turn_length = LANES * buckets
    fill = balanced_fill(turn_length, (5, 13), (0.3, 0.2), (0.0, 1.1))
    fill[3::4] *= 0.02
    samples = adc_samples(fill, turn_length, 1200.0)
    config = MeasureConfig(buckets, 0, [5, 13], threshold=64, fill_balanced=1)
    measurements = 16
    bound = GAIN_UNITY // 500

    def worst_deviation(banks):
        return max(abs(bank.gains[lane] - GAIN_UNITY) for bank in banks for lane in range(LANES))

    # Show that without the threshold the nearly empty lane drives the others out of the bound
    open_config = MeasureConfig(buckets, 0, [5, 13], threshold=0, fill_balanced=1)
    open_history = run_calibration(Bank(), samples, open_config, {}, taps, measurements)
    open_worst = worst_deviation([bank for bank, _ in open_history])
    check(open_worst > bound, "the gain bound does not detect a lane driven by the empty lane")

    def figures(banks):
        worst = worst_deviation(banks)
        for bank in banks:
            check(bank.gains[3] == GAIN_UNITY and bank.skews[3] == 0, "the empty lane was updated")
        print("    lane 3 unchanged, gains at most %d LSB (%.3f %%) from unity over %d measurements,"
              " %d LSB with threshold 0" % (worst, 100 * worst / GAIN_UNITY, len(banks), open_worst))
        check(worst <= bound, "a gain moved by more than 0.2 %")
        return [worst]

    return calibration_case(taps, samples, config, measurements, figures)


def sweep_limits(taps):
    buckets = 1024
    turn_length = LANES * buckets
    bucket = numpy.arange(turn_length)
    fill = numpy.zeros(turn_length)
    filled = bucket < turn_length // 2
    fill[filled] = (1 + 0.4 * numpy.cos(2 * numpy.pi * bucket[filled] / turn_length + 2.6)
                    + 0.3 * numpy.cos(2 * numpy.pi * 701 * bucket[filled] / turn_length + 0.7))
    samples = adc_samples(fill, turn_length, 100.0, gains=(1.0, 1.0, 12.0, 0.25), offsets=(1562.0, -1562.0, 0.0, 0.0),
                          skews=(0.0, 0.01, -0.02, 0.015))
    start = Bank([16000, -16000, 0, 0], [0x8000, 0x8000, 0x1000, 0xF000], [-24000, 0, 26000, 0])
    config = MeasureConfig(buckets, 0, [1, 701], threshold=64, empty_first=512, empty_count=512, fill_balanced=1,
                           shift_gain=0, shift_skew=0, shift_offset=0)
    measurements = 2

    # Confirm that the sweeps read every table index and the rotations use every quadrant
    indices = set()
    quadrants = set()
    for harmonic in config.harmonics:
        step, step4, _ = harmonic_constants(harmonic, buckets)
        indices.update(((j * step4) % PHASE_MODULUS) >> 14 for j in range(buckets))
        quadrants.update(((-lane * step) % PHASE_MODULUS) >> 22 for lane in range(LANES))
    check(len(indices) == 1024, "the sweeps read %d of 1024 table indices" % len(indices))
    check(quadrants == {0, 1, 2, 3}, "the lane rotations use quadrants %s" % sorted(quadrants))

    def figures(banks):
        # Check that the first update meets every limit of the bank fields
        first = banks[0]
        limits = (first.offsets[0], first.offsets[1], first.gains[2], first.gains[3], first.skews[0], first.skews[2])
        print("    first update: offsets %d, %d, gains %d, %d, skews %d, %d" % limits)
        check(limits == (32767, -32768, 0, 65535, -32768, 32767), "the first update does not reach every limit")
        return []

    files = calibration_case(taps, samples, config, measurements, figures, start=start, extra=1)

    # Make the polled bins tell one measurement from the one before
    bins = files["bins.hex"]
    words = LANES * len(config.harmonics)
    first_lane3 = LANES - 1
    last_word = words - 1
    check(bins[words + first_lane3] != bins[first_lane3], "harmonic slot 0 of lane 3 repeats in measurement 2")
    check(bins[2 * words + last_word] != bins[words + last_word], "the last bin repeats in measurement 3")
    check(int(bins[2 * words + last_word], 16) & 0xFFFFFFFF != 0, "the last bin of measurement 3 reads 0")
    return files


CASES = {
    "workload_h": workload_h,
    "workload_l": workload_l,
    "impulse": impulse,
    "apply_step": apply_step,
    "converge_gain": converge_gain,
    "converge_skew": converge_skew,
    "converge_bunches": converge_bunches,
    "converge_train": converge_train,
    "unbalanced_charge": unbalanced_charge,
    "unbalanced_lane": unbalanced_lane,
    "sweep_limits": sweep_limits,
}


def package_taps():
    """TAPS as the RTL package sets it, so the vectors follow the design."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tic_pkg.sv")
    with open(path) as package:
        found = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", package.read())
    if not found:
        sys.exit("gen_cases: no TAPS in rtl/tic_pkg.sv")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors in tests/cases.")
    parser.add_argument("--taps", type=int, default=package_taps())
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    root = os.path.normpath(arguments.output)
    print("writing cases to %s at TAPS = %d" % (root, arguments.taps))
    try:
        for name in arguments.cases:
            print("  %s" % name)
            write_case(root, name, CASES[name](arguments.taps))
    except Failure as error:
        print("FAIL: %s" % error)
        return 1
    print("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
