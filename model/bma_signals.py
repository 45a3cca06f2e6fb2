"""Synthetic ultrasound lines for the model's checks and the test cases."""

import numpy as np

from bma_model import LINE

PERIOD = 4096


def quantize(values):
    return np.clip(np.rint(values), -128, 127).astype(np.int64)


def speckle_pair(seed, profile, noise=1.5, sigma=42.0, bandwidth=0.03, carrier=0.25,
                 gain=None):
    """Complex speckle at a carrier, and the same tissue moved by profile(n) samples.

    The baseband is a sum of tones with a Gaussian spectrum, so it can be read
    at any fractional time. post[n] = s(n - profile(n)), which is later than
    pre for a positive profile, as d is.
    """
    rng = np.random.default_rng(seed)
    bins = np.arange(-int(4 * bandwidth * PERIOD), int(4 * bandwidth * PERIOD) + 1)
    frequencies = bins / PERIOD
    weights = np.exp(-0.5 * (frequencies / bandwidth) ** 2)
    tones = (rng.normal(size=len(bins)) + 1j * rng.normal(size=len(bins))) * weights
    tones *= sigma / np.sqrt(np.sum(np.abs(tones) ** 2))

    def signal(times):
        phase = np.exp(2j * np.pi * np.outer(times, frequencies))
        return (phase @ tones) * np.exp(2j * np.pi * carrier * times)

    n = np.arange(LINE, dtype=float)
    shift = np.asarray(profile(n), dtype=float)
    pre = signal(n)
    post = signal(n - shift)
    if gain is not None:
        pre *= gain(n)
        post *= gain(n - shift)
    if noise:
        pre += noise * (rng.normal(size=LINE) + 1j * rng.normal(size=LINE))
        post += noise * (rng.normal(size=LINE) + 1j * rng.normal(size=LINE))
    return (quantize(pre.real), quantize(pre.imag)), (quantize(post.real), quantize(post.imag))


def amplitude_pair(amplitude, profile, carrier=0.25, phase=0.0):
    """A line of given envelope shape at a carrier, and the same line moved by profile(n).

    amplitude(t) must accept any real time and stay within 0 to 127.
    """
    n = np.arange(LINE, dtype=float)
    shift = np.asarray(profile(n), dtype=float)

    def line(times):
        values = amplitude(times) * np.exp(2j * np.pi * carrier * times + 1j * phase)
        return quantize(values.real), quantize(values.imag)

    return line(n), line(n - shift)


# Envelope-level lines for the lane cases

ENVELOPE_TOP = 174

# Magnitudes b of the smaller part that give an envelope e with the larger
# part a = e - (3b >> 3) inside 0 to 127
_SMALLER = [[b for b in range(e + 1) if b <= e - (3 * b >> 3) <= 127] for e in range(ENVELOPE_TOP + 1)]


def iq_with_envelope(envelope, rng):
    """I/Q whose envelope is exactly the given one, with random signs and a
    random split between the larger and the smaller part."""
    envelope = np.clip(np.rint(envelope), 0, ENVELOPE_TOP).astype(np.int64)
    smaller = np.array([_SMALLER[e][rng.integers(len(_SMALLER[e]))] for e in envelope], dtype=np.int64)
    larger = envelope - ((3 * smaller) >> 3)
    count = len(envelope)
    larger = larger * rng.choice([-1, 1], count)
    smaller = smaller * rng.choice([-1, 1], count)
    swap = rng.random(count) < 0.5
    return np.where(swap, smaller, larger), np.where(swap, larger, smaller)


def texture(rng, length, periods, amplitude):
    """Sum of sines with random phases, scaled to the given peak."""
    n = np.arange(length, dtype=float)
    values = np.zeros(length)
    for period in periods:
        values += rng.uniform(0.5, 1.0) * np.sin(2 * np.pi * n / period + rng.uniform(0, 2 * np.pi))
    return values / np.abs(values).max() * amplitude


def fine_burst(rng, length, amplitude):
    """Envelope burst of alternating sign under a slowly varying magnitude.

    Its energy sits near the sampling Nyquist frequency, which the pyramid
    filter removes, so it is all but invisible at levels 1 and 2 while it
    decides the level 0 match. The magnitude varies over 14 to 24 samples so
    that a shift by two samples does not match again.
    """
    n = np.arange(length)
    magnitude = amplitude * (0.6 + 0.4 * texture(rng, length, rng.uniform(14, 24, 3), 1.0))
    taper = np.clip(np.minimum(n + 1, length - n) / 6, 0, 1)
    return (-1.0) ** n * magnitude * taper


def fine_jitter(rng, length, amplitude):
    """Alternating pattern under a slowly varying signed magnitude, so that
    differences of either sign fall on every sample phase, again unseen by
    the coarse levels."""
    n = np.arange(length)
    return (-1.0) ** n * amplitude * texture(rng, length, rng.uniform(16, 30, 3), 1.0)
