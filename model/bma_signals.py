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
