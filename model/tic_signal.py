# Thuban-TIC ADC input synthesis

import numpy

from tic_model import LANES


def pulse_spectrum(harmonics, turn_length, rolloff):
    """Raised-cosine response at revolution harmonics, unity at DC, zero at and beyond (1 + rolloff) / 2 per bucket."""
    frequency = numpy.abs(harmonics) / turn_length
    low = (1 - rolloff) / 2
    high = (1 + rolloff) / 2
    response = numpy.where(frequency <= low, 1.0, 0.0)
    band = (frequency > low) & (frequency < high)
    response[band] = 0.5 * (1 + numpy.cos(numpy.pi / rolloff * (frequency[band] - low)))
    return response


def beam_signal(charges, times, rolloff=0.5):
    """Beam signal at the given times (in buckets), one turn of len(charges) buckets repeating.

    The response to a bunch is zero at every other whole bucket, so a sample taken exactly
    on bucket b sees only the charge of bucket b.
    """
    turn_length = len(charges)
    spectrum = numpy.fft.fft(numpy.asarray(charges, dtype=float))
    limit = int(numpy.ceil((1 + rolloff) / 2 * turn_length))
    harmonics = numpy.arange(-limit, limit + 1)
    coefficients = spectrum[harmonics % turn_length] * pulse_spectrum(harmonics, turn_length, rolloff) / turn_length
    times = numpy.asarray(times, dtype=float)
    result = numpy.zeros(len(times))
    for chunk in range(0, len(times), 256):
        phase = numpy.outer(times[chunk:chunk + 256], harmonics) * (2 * numpy.pi / turn_length)
        result[chunk:chunk + 256] = (numpy.exp(1j * phase) @ coefficients).real
    return result


def adc_samples(charges, samples, amplitude, gains=(1, 1, 1, 1), offsets=(0, 0, 0, 0),
                skews=(0, 0, 0, 0), noise=0.0, seed=1, rolloff=0.5):
    """12-bit samples x(0..samples-1) of a four-way interleaved ADC with lane mismatch.

    Lane l samples at n + skews[l] buckets (positive is late), scales by gains[l], adds offsets[l]
    codes and optional Gaussian noise, then rounds and clips to 12 bits.
    """
    positions = numpy.arange(samples)
    lanes = positions % LANES
    times = positions + numpy.asarray(skews, dtype=float)[lanes]
    signal = beam_signal(charges, times, rolloff)
    analog = amplitude * signal * numpy.asarray(gains, dtype=float)[lanes] + numpy.asarray(offsets, dtype=float)[lanes]
    if noise > 0:
        analog = analog + numpy.random.default_rng(seed).normal(0.0, noise, samples)
    codes = numpy.clip(numpy.floor(analog + 0.5), -2048, 2047)
    return [int(value) for value in codes]
