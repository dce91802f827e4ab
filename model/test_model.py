#!/usr/bin/env python3
# Thuban-TIC model checks

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tic_model import (LANES, GAIN_UNITY, CoefficientSet, center_of, correct_sample, filter_output,
                       identity_set, stream_outputs, apply_schedule, table_entry_taps, lagrange_taps)
from tic_calibration import (QUARTER, ANGLES, sine_cosine, sweep, sweep_empty, cordic_rotate,
                             harmonic_constants, solve_harmonic, update_bank, Bank, truncated_divide)

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("    FAIL %s" % message)
    return condition


def distinct_taps(taps, lane):
    return [(1 + lane) * 1000 + 137 * t - (3000 if t % 2 else 0) for t in range(taps)]


def impulse_errors(taps, outputs_of):
    """Count outputs that do not show exactly the tap weight an impulse should give them."""
    center = center_of(taps)
    coefficients = CoefficientSet([0] * LANES, [GAIN_UNITY] * LANES,
                                  [distinct_taps(taps, lane) for lane in range(LANES)])
    errors = 0
    for position in range(8, 8 + 2 * LANES):
        samples = [0] * 64
        samples[position] = 1000
        outputs = outputs_of(samples, coefficients)
        for t in range(taps):
            target = position - (t - center)
            lane = target % LANES
            weight = coefficients.taps[lane][t]
            if outputs[target // LANES][lane] != (1000 * 16 * weight + 8192) >> 14:
                errors += 1
    return errors


def window_without_previous_cycle(samples, coefficients):
    """Faulty data path that keeps only cycles k and k+1."""
    taps = coefficients.tap_count
    center = center_of(taps)
    outputs = []
    for cycle in range(len(samples) // LANES):
        row = []
        for lane in range(LANES):
            corrected = []
            for t in range(taps):
                index = LANES * cycle + lane + t - center
                value = samples[index] if LANES * cycle <= index < len(samples) else 0
                corrected.append(correct_sample(value, 0, GAIN_UNITY))
            row.append(filter_output(corrected, coefficients.taps[lane]))
        outputs.append(row)
    return outputs


def check_impulses():
    print("impulse response at TAPS 3, 5 and 7")
    for taps in (3, 5, 7):
        errors = impulse_errors(taps, lambda samples, c: stream_outputs(samples, lambda k: c))
        expect(errors == 0, "TAPS %d: %d impulse outputs differ" % (taps, errors))

        # Impulse at x(4k-2) reaches y(4k) through tap CENTER-2
        if taps >= 5:
            center = center_of(taps)
            samples = [0] * 64
            samples[4 * 5 - 2] = 700
            c = CoefficientSet([0] * LANES, [GAIN_UNITY] * LANES, [distinct_taps(taps, lane) for lane in range(LANES)])
            y = stream_outputs(samples, lambda k: c)[5][0]
            expect(y == (700 * 16 * c.taps[0][center - 2] + 8192) >> 14, "TAPS %d: x(4k-2) not weighted by h[-2]" % taps)
        print("  TAPS %d checked" % taps)

        # Confirm the check fails on a window without cycle k-1
        broken = impulse_errors(taps, window_without_previous_cycle)
        expect(broken > 0, "TAPS %d: impulse check passes a window without cycle k-1" % taps)
        print("  TAPS %d window without cycle k-1 detected (%d outputs differ)" % (taps, broken))


def check_arithmetic():
    print("correction and filter rounding")
    expect(correct_sample(2047, 0, GAIN_UNITY) == 32752, "unity correction of 2047")
    expect(correct_sample(-2048, 0, GAIN_UNITY) == -32768, "unity correction of -2048")
    expect(correct_sample(2047, -32768, 65535) == 32767, "positive saturation of z")
    expect(correct_sample(-2048, 32767, 65535) == -32768, "negative saturation of z")
    expect(correct_sample(1, 8, 8192) == 4, "gain 0.5 rounding of 8")
    expect(correct_sample(0, 1, 8192) == 0, "rounding of -0.5 goes up")
    expect(correct_sample(0, 3, 8192) == -1, "rounding of -1.5 goes up to -1")
    expect(filter_output([32767] * 5, [32767] * 5) == 32767, "positive saturation of y")
    expect(filter_output([-32768] * 5, [32767] * 5) == -32768, "negative saturation of y")
    identity = identity_set(5)
    expect(identity.taps[0] == [0, 0, 16384, 0, 0], "identity taps")


def check_table():
    print("delay table taps")
    for taps in (3, 5, 7):
        center = center_of(taps)
        expect(table_entry_taps(128, taps)[center] == 16384 and sum(map(abs, table_entry_taps(128, taps))) == 16384,
               "entry 128 is not the identity at TAPS %d" % taps)
        for entry in range(256):
            row = table_entry_taps(entry, taps)
            delay = (entry - 128) / 256
            expect(abs(sum(row) - 16384) <= taps, "entry %d taps do not sum to unity" % entry)
            slope = sum(h * (t - center) for t, h in enumerate(row)) / 16384
            expect(abs(slope - delay) < taps * 4e-4, "entry %d does not interpolate a ramp" % entry)
    expect(lagrange_taps(0.5, 5) == [384, -2560, 11520, 7680, -640], "taps for half a sample at TAPS 5")
    print("  entries 0..255 checked at TAPS 3, 5 and 7")


def check_sine():
    print("sine table and quadrants")
    expect(QUARTER[0] == 0 and QUARTER[256] == 32767 and QUARTER[128] == 23170, "quarter table end points")
    worst = 0
    for index in range(1024):
        sine, cosine = sine_cosine(index)
        angle = 2 * math.pi * index / 1024
        worst = max(worst, abs(sine - 32767 * math.sin(angle)), abs(cosine - 32767 * math.cos(angle)))
    expect(worst <= 0.5, "sine table off by %.3f" % worst)
    print("  largest table error %.3f LSB" % worst)


def check_cordic():
    print("CORDIC rotation")
    expect(ANGLES[0] == 1 << 21, "first CORDIC angle is not 1/8 turn")
    gain = 1.0
    for k in range(20):
        gain *= math.sqrt(1 + 2.0 ** (-2 * k))
    generator = random.Random(7)
    worst = 0.0
    for _ in range(2000):
        x = generator.randint(-(1 << 29), (1 << 29) - 1)
        y = generator.randint(-(1 << 29), (1 << 29) - 1)
        theta = generator.randrange(1 << 24)
        rotated = complex(x, y) * cmath.exp(2j * math.pi * theta / (1 << 24)) * gain
        result = cordic_rotate(x, y, theta)
        worst = max(worst, abs(complex(*result) - rotated) / max(abs(complex(x, y)), 1))
    expect(worst < 2e-5, "CORDIC relative error %.2e" % worst)
    print("  largest relative error %.2e over 2000 rotations" % worst)

    # Confirm the check sees a wrong direction of rotation
    x, y, theta = 1 << 28, 0, 1 << 22
    expect(cordic_rotate(x, y, theta)[1] > 0, "a quarter turn must rotate +x to +y")


def check_sweep():
    print("normalized sweep")
    for buckets, turns_log2, amplitude in ((1024, 16, 500 * 16), (16, 0, 2), (64, 3, 32767)):
        harmonic = 3
        step, step4, _ = harmonic_constants(harmonic, buckets)
        line = [round(amplitude * math.cos(2 * math.pi * harmonic * 4 * j / (4 * buckets) + 0.4)) for j in range(buckets)]
        record = [value << turns_log2 for value in line]
        expect(all(-(1 << 31) <= value < (1 << 31) for value in record), "record word overflows at n = %d" % turns_log2)
        real, imaginary = sweep(record, step4, turns_log2)
        scale = 32767 / (1 << ((buckets - 1).bit_length() + 7))
        exact = sum(value * cmath.exp(-2j * math.pi * harmonic * 4 * j / (4 * buckets)) for j, value in enumerate(line)) * scale
        error = abs(complex(real, imaginary) - exact)
        expect(error <= 2 + 1e-3 * abs(exact), "sweep at Lq = %d, n = %d off by %.2f" % (buckets, turns_log2, error))
        print("  Lq %4d, n %2d: (%d, %d), float model (%.1f, %.1f)" % (buckets, turns_log2, real, imaginary,
                                                                    exact.real, exact.imag))
    record = [100] * 8 + [16] * 16 + [100] * 8
    expect(sweep_empty(record, 8, 16, 0) == ((16 * 16 * 32767 + (1 << 10)) >> 11, 0), "empty sweep of 16 buckets")
    expect(sweep_empty(record, 8, 1, 0) == ((16 * 32767 + 64) >> 7, 0), "empty sweep of one bucket")
    expect(sweep_empty(record, 20, 13, 0) == (0, 0), "empty sweep past the turn")
    expect(sweep_empty(record, 0, 0, 0) == (0, 0), "empty sweep of no bucket")


def check_harmonics():
    print("harmonic constants")
    expect(harmonic_constants(0, 64) is None and harmonic_constants(64, 64) is None
           and harmonic_constants(128, 64) is None, "skip rules")
    expect(harmonic_constants(5, 64)[:2] == (5 << 16, (5 << 18) % (1 << 24)), "step at L = 256")
    step, _, skew_gain = harmonic_constants(1, 248)
    expect(step == (1 * (1 << 24) + 496) // 992, "step at L = 992")
    expect(abs(skew_gain / 4096 - 992 / (2 * math.pi)) < 0.01 * 992 / (2 * math.pi), "skew gain at L = 992")


def check_solver():
    print("gain and skew solver")
    gains = (1.004, 0.997, 1.0, 0.999)
    phases = (0.002, -0.001, 0.0, -0.001)
    bins = []
    for gain, phase in zip(gains, phases):
        value = 1.5e6 * gain * cmath.exp(1j * (0.7 + phase))
        bins.append((round(value.real), round(value.imag)))
    _, _, skew_gain = harmonic_constants(4, 64)
    errors = solve_harmonic(bins, 64, skew_gain)
    mean_gain = sum(gains) / 4
    mean_phase = sum(phases) / 4
    for lane in range(LANES):
        gain_error, skew_error = errors[lane]
        expect(abs(gain_error - (gains[lane] / mean_gain - 1) * 65536) < 3, "lane %d gain error %d" % (lane, gain_error))
        skew = (phases[lane] - mean_phase) * 256 / (2 * math.pi * 4) * 65536
        expect(abs(skew_error - skew) < 0.01 * abs(skew) + 12, "lane %d skew error %d, expected %.0f" % (lane, skew_error, skew))

    # Confirm a weak lane is not qualified
    weak = list(bins)
    weak[3] = (bins[3][0] // 8, bins[3][1] // 8)
    expect(3 not in solve_harmonic(weak, 64, skew_gain), "a lane at 1/8 of the largest qualified at threshold 64")
    expect(3 in solve_harmonic(weak, 0, skew_gain), "threshold 0 must qualify every non-zero lane")
    expect(solve_harmonic([bins[0], (0, 0), (0, 0), (0, 0)], 0, skew_gain) == {}, "one qualified lane is skipped")


def check_update():
    print("bank update")
    expect(truncated_divide(-7, 2) == -3 and truncated_divide(7, 2) == 3, "division toward zero")
    bank = Bank([10, -20, 0, 32760], [16384, 16384, 0, 65535], [0, 100, -32768, 32767])
    new = update_bank(bank, [256 * 4, -256 * 4, -1, 1 << 20], [-64, 64, 1 << 10, -(1 << 10)], [-8, 8, 400, -400],
                      [1, 1, 1, 1], 1, 2, 2, 2)
    expect(new.offsets == [11, -21, 0, 32767], "offset update %s" % new.offsets)
    expect(new.gains == [16388, 16380, 0, 65535], "gain update %s" % new.gains)
    expect(new.skews == [2, 98, -32768, 32767], "skew update %s" % new.skews)
    held = update_bank(bank, [0] * 4, [1000] * 4, [1000] * 4, [1] * 4, 0, 2, 2, 2)
    expect(held.gains == bank.gains and held.skews == bank.skews, "fill_balanced = 0 must hold gains and skews")
    expect(bank.index(2) == 0 and bank.index(3) == 255 and Bank(skews=[-1, 0, 255, 256]).index(0) == 127,
           "table index")


def check_apply():
    print("coefficient step without mixing")
    taps = 5
    generator = random.Random(3)
    samples = [generator.randint(-1500, 1500) for _ in range(4 * 40)]
    old = CoefficientSet([16, -32, 48, 0], [16384] * 4, [table_entry_taps(120 + lane, taps) for lane in range(4)])
    new = CoefficientSet([16, -32, 96, 0], [16384, 20480, 16384, 16384],
                         [table_entry_taps(136 - lane, taps) for lane in range(4)])
    switch = 20
    outputs = stream_outputs(samples, apply_schedule({0: old, switch: new}))
    old_outputs = stream_outputs(samples, lambda k: old)
    new_outputs = stream_outputs(samples, lambda k: new)
    expect(outputs[:switch] == old_outputs[:switch] and outputs[switch:] == new_outputs[switch:],
           "outputs are not old before the step and new from it on")

    # Correcting each raw sample once, with the set of its own cycle, mixes the sets
    mixed = []
    for cycle in range(len(samples) // 4):
        row = []
        for lane in range(4):
            chosen = new if cycle >= switch else old
            corrected = []
            for t in range(taps):
                index = 4 * cycle + lane + t - 2
                arrival = new if (0 <= index and index // 4 >= switch) else old
                value = samples[index] if 0 <= index < len(samples) else 0
                corrected.append(correct_sample(value, arrival.offsets[index % 4], arrival.gains[index % 4]))
            row.append(filter_output(corrected, chosen.taps[lane]))
        mixed.append(row)
    mismatched = sum(1 for k in range(len(mixed)) for lane in range(4)
                     if mixed[k][lane] != old_outputs[k][lane] and mixed[k][lane] != new_outputs[k][lane])
    expect(mismatched > 0, "a mixed set is not told apart from old and new")
    print("  mixed sets give %d outputs that match neither set" % mismatched)


def main():
    check_arithmetic()
    check_impulses()
    check_table()
    check_sine()
    check_cordic()
    check_sweep()
    check_harmonics()
    check_solver()
    check_update()
    check_apply()
    if failures:
        print("FAIL: %d model checks failed" % len(failures))
        return 1
    print("PASS: all model checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
