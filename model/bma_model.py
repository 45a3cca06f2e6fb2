#!/usr/bin/env python3
"""Bit-exact reference model of Sericite-BMA."""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

# One BLAS thread is plenty for these small products, and the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

LANES = 36
LINE = 1024
TILES = 16
KERNEL = 64
LEVELS = 3
BEATS_PER_LINE = LINE // 4
TILE_LATENCY = 24
SAD_BITS = 14
KS_BITS = 11
OFFSET_BITS = 8
CORDIC_BITS = 25

# ID register: name, version of the release (tie cells), lane count
ID_NAME = 0x424D
VERSION = 0x06

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# Level check words in GF(2^21) modulo x^21 + x^2 + 1
CHECK_BITS = 21
CHECK_POLYNOMIAL = 1 << 21 | 0b101


def id_value(lanes=LANES, version=VERSION):
    return ID_NAME << 16 | version << 8 | lanes


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# Envelope and pyramid

def envelope(i, q):
    i = np.abs(np.asarray(i, dtype=np.int64))
    q = np.abs(np.asarray(q, dtype=np.int64))
    return np.maximum(i, q) + ((3 * np.minimum(i, q)) >> 3)


def decimate(x):
    x = np.asarray(x, dtype=np.int64)
    last = len(x) - 1
    centre = 2 * np.arange(len(x) // 2)

    def tap(offset):
        return x[np.clip(centre + offset, 0, last)]

    return (tap(-2) + 4 * tap(-1) + 6 * tap(0) + 4 * tap(1) + tap(2) + 8) >> 4


def pyramid(level0):
    levels = [np.asarray(level0, dtype=np.int64)]
    for _ in range(1, LEVELS):
        levels.append(decimate(levels[-1]))
    return levels


# Kernels, windows and the search

def kernel_start(tile, level):
    samples = LINE >> level
    start = ((64 * tile + 32) >> level) - 32
    return min(max(start, 0), samples - KERNEL)


def first_beat(ks, ws):
    return max(0, min(ks, ws)) >> 2


def capture(line, start, length, first_captured_beat=0):
    # Samples of beats that passed before the seed was held never reach the
    # tile, so they stay zero like samples outside the line.
    values = np.zeros(length, dtype=np.int64)
    lowest = max(start, 4 * first_captured_beat, 0)
    highest = min(start + length, len(line))
    if lowest < highest:
        values[lowest - start:highest - start] = line[lowest:highest]
    return values


def search(pre, post, ks, ws, lanes, first_captured_beat=0):
    kernel = capture(pre, ks, KERNEL, first_captured_beat)
    window = capture(post, ws, KERNEL + lanes - 1, first_captured_beat)
    shifted = np.lib.stride_tricks.sliding_window_view(window, KERNEL)
    sads = np.abs(shifted - kernel).sum(axis=1)
    lane = int(np.argmin(sads))
    return int(sads[lane]), lane, sads


# Schedule

def seed_floor(level, lanes):
    return -lanes if level == 1 else -3 * lanes


def level_gap(level, lanes):
    gap = 0
    for tile in range(TILES):
        ks = kernel_start(tile, level)
        ws = ks + seed_floor(level, lanes) - lanes // 2
        k = tile + 1
        gap = max(gap, 2 * k + TILE_LATENCY + 2 - first_beat(ks, ws))
    return gap


def gap_table(lanes_range=range(24, 37, 2)):
    return [(lanes, level_gap(1, lanes), level_gap(0, lanes)) for lanes in lanes_range]


def seed_held_from(level, tile, gap):
    # Cycles count from S, in which the top's stream output register holds
    # the sol beat of the level. The 16 level 2 seeds leave the top in the 16
    # cycles before S, so seed k is in the top's register at S - 17 + k.
    k = tile + 1
    if level == LEVELS - 1:
        in_register = -(TILES + 1) + 2 * k
    else:
        in_register = 3 * k + TILE_LATENCY + 1 - gap
    return in_register + 1


# Fine correlation, phase and scaling

def correlate(pre_iq, post_iq, tile, d):
    start = KERNEL * tile
    index = start + np.arange(KERNEL) + d
    inside = (index >= 0) & (index < LINE)
    pre_i = pre_iq[0][start:start + KERNEL].astype(np.int64)
    pre_q = pre_iq[1][start:start + KERNEL].astype(np.int64)
    post_i = np.where(inside, post_iq[0][np.clip(index, 0, LINE - 1)], 0).astype(np.int64)
    post_q = np.where(inside, post_iq[1][np.clip(index, 0, LINE - 1)], 0).astype(np.int64)
    real = int((pre_i * post_i + pre_q * post_q).sum())
    imag = int((pre_q * post_i - pre_i * post_q).sum())
    return real, imag


def cordic_phase(x, y):
    if x >= 0:
        z = 0
    elif y >= 0:
        x, y, z = y, -x, 16384
    else:
        x, y, z = -y, x, -16384

    for k, angle in enumerate(ANGLE_TABLE):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
        assert fits_signed(x, CORDIC_BITS) and fits_signed(y, CORDIC_BITS)
        z = wrap_signed(z, 16)
    return z


def fine_phase(real, imag):
    # The CORDIC of a zero vector would give the sum of the angle table, so
    # the top takes phi = 0 there and flags the word for ZERO.
    if real == 0 and imag == 0:
        return 0, True
    return cordic_phase(real, imag), False


def scale_phase(phi, scale):
    return (phi * scale + 16384) >> 15


def displacement(d, phi, scale):
    return sat16(256 * d + scale_phase(phi, scale))


def output_word(first, error, sad, disp):
    return (first << 31) | (error << 30) | (sad << 16) | (disp & 0xFFFF)


# Line pair

@dataclass
class PairResult:
    lags: list = field(default_factory=lambda: [[0] * TILES for _ in range(LEVELS)])
    seeds: list = field(default_factory=lambda: [[0] * TILES for _ in range(LEVELS)])
    sads: list = field(default_factory=lambda: [[0] * TILES for _ in range(LEVELS)])
    late: list = field(default_factory=lambda: [[False] * TILES for _ in range(LEVELS)])
    d: list = field(default_factory=lambda: [0] * TILES)
    correlation: list = field(default_factory=lambda: [(0, 0)] * TILES)
    phi: list = field(default_factory=lambda: [0] * TILES)
    zero: list = field(default_factory=lambda: [False] * TILES)
    disp: list = field(default_factory=lambda: [0] * TILES)
    error: int = 0
    scale: int = 0
    words: list = field(default_factory=list)


def process_pair(pre_iq, post_iq, scale, lanes=LANES, gaps=None):
    """pre_iq and post_iq are (I, Q) arrays of 1,024 signed samples each."""
    assert lanes % 2 == 0 and fits_signed(scale, 16)
    if gaps is None:
        gaps = {1: level_gap(1, lanes), 0: level_gap(0, lanes)}
    pre_levels = pyramid(envelope(*pre_iq))
    post_levels = pyramid(envelope(*post_iq))
    result = PairResult(scale=scale)
    seeds = [0] * TILES

    for level in range(LEVELS - 1, -1, -1):
        last_beat = (LINE >> level) // 4 - 1
        for tile in range(TILES):
            ks = kernel_start(tile, level)
            ws = ks + seeds[tile] - lanes // 2
            assert fits_signed(ks, KS_BITS) and fits_signed(ws - ks, OFFSET_BITS)

            # Late seed
            held_from = seed_held_from(level, tile, gaps.get(level))
            first_captured = max(0, held_from - (tile + 1))
            late = first_captured > first_beat(ks, ws) or first_captured > last_beat

            sad, lane, _ = search(pre_levels[level], post_levels[level], ks, ws, lanes,
                                  first_captured)
            assert sad < (1 << SAD_BITS)
            result.seeds[level][tile] = seeds[tile]
            result.lags[level][tile] = lane - lanes // 2
            result.sads[level][tile] = sad
            result.late[level][tile] = late
            result.error |= int(late)

        # Seed doubling
        if level > 0:
            seeds = [2 * (seeds[t] + result.lags[level][t]) for t in range(TILES)]

    for tile in range(TILES):
        d = result.seeds[0][tile] + result.lags[0][tile]
        real, imag = correlate(pre_iq, post_iq, tile, d)
        assert fits_signed(real, 23) and fits_signed(imag, 23)
        phi, zero = fine_phase(real, imag)
        disp = displacement(d, phi, scale)
        result.d[tile] = d
        result.correlation[tile] = (real, imag)
        result.phi[tile] = phi
        result.zero[tile] = zero
        result.disp[tile] = disp

    result.words = [output_word(int(t == 0), result.error, result.sads[0][t], result.disp[t])
                    for t in range(TILES)]
    return result


# Level check words

def level_results(pair, lanes=LANES):
    """The 48 results r of a pair, levels 2, 1 and 0, tile 0 first in each."""
    results = []
    for level in range(LEVELS - 1, -1, -1):
        for tile in range(TILES):
            lane = pair.lags[level][tile] + lanes // 2
            results.append(int(pair.late[level][tile]) << 20 | lane << 14 | pair.sads[level][tile])
    return results


def times_x(word, polynomial=CHECK_POLYNOMIAL):
    word <<= 1
    if word >> CHECK_BITS & 1:
        word ^= polynomial
    return word


def times_power(word, power, polynomial=CHECK_POLYNOMIAL):
    for _ in range(power):
        word = times_x(word, polynomial)
    return word


def check_words(results, polynomial=CHECK_POLYNOMIAL):
    """P and W of the 16 results of one level, in the order taken."""
    parity = weighted = 0
    for value in results:
        parity ^= value
        weighted = times_x(weighted, polynomial) ^ value
    return parity, weighted


def level_check_words(pair, lanes=LANES):
    """(P, W) of levels 2, 1 and 0, as L2P/L2W to L0P/L0W read them."""
    results = level_results(pair, lanes)
    return [check_words(results[TILES * n:TILES * (n + 1)]) for n in range(LEVELS)]


def locate(parity_difference, weighted_difference, polynomial=CHECK_POLYNOMIAL):
    """Tiles whose single changed result explains the two differences."""
    return [tile for tile in range(TILES)
            if times_power(parity_difference, TILES - 1 - tile, polynomial) == weighted_difference]


# Input stream and framing

def pack_beat(i4, q4):
    data = 0
    for j in range(4):
        data |= ((int(i4[j]) & 0xFF) | ((int(q4[j]) & 0xFF) << 8)) << (16 * j)
    return data


def unpack_beat(data):
    i4, q4 = [], []
    for j in range(4):
        half = (data >> (16 * j)) & 0xFFFF
        i4.append(wrap_signed(half & 0xFF, 8))
        q4.append(wrap_signed(half >> 8, 8))
    return i4, q4


def line_beats(iq):
    return [pack_beat(iq[0][4 * b:4 * b + 4], iq[1][4 * b:4 * b + 4])
            for b in range(BEATS_PER_LINE)]


def pair_beats(pre_iq, post_iq):
    """Beats of a well-formed pair as (tuser, tlast, tdata)."""
    beats = []
    for number, data in enumerate(line_beats(pre_iq) + line_beats(post_iq), start=1):
        beats.append((int(number == 1), int(number in (256, 512)), data))
    return beats


def beats_to_pair(data_list):
    i_values, q_values = [], []
    for data in data_list:
        i4, q4 = unpack_beat(data)
        i_values += i4
        q_values += q4
    i_values = np.array(i_values, dtype=np.int64)
    q_values = np.array(q_values, dtype=np.int64)
    return (i_values[:LINE], q_values[:LINE]), (i_values[LINE:], q_values[LINE:])


@dataclass
class FramingResult:
    pairs: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    dropped: int = 0
    framing_error: int = 0
    drops_at: list = field(default_factory=list)


def frame(beats, enable=None):
    """Apply the input framing rules to a sequence of (tuser, tlast, tdata).

    enable gives CTRL.ENABLE for each beat in the clk cycle of its handshake,
    1 throughout by default. Only beats that the input takes belong in the
    sequence: between pairs it takes a beat only while ENABLE is set.
    """
    result = FramingResult()
    inside = False
    taken = []
    start = 0

    for index, (tuser, tlast, data) in enumerate(beats):
        enabled = enable is None or bool(enable[index])
        if not inside and not enabled:
            raise ValueError(f"beat {index} taken between pairs with ENABLE clear")
        # A mark cuts any unfinished pair. It starts the next one if ENABLE
        # was set in its handshake cycle and it carries no TLAST; otherwise
        # its own pair is dropped at beat 1, so one mark can add two to
        # DROPPED. Between pairs the input hunts, so a beat without a mark is
        # discarded there and not counted.
        if tuser:
            if inside:
                result.dropped += 1
                result.drops_at.append(index)
            inside = enabled and not tlast
            if not inside:
                result.dropped += 1
                result.drops_at.append(index)
            taken, start = [data], index
            continue
        if not inside:
            continue

        number = len(taken) + 1
        if tlast != int(number in (256, 512)):
            result.dropped += 1
            result.drops_at.append(index)
            inside, taken = False, []
            continue
        taken.append(data)
        if number == 512:
            result.pairs.append(beats_to_pair(taken))
            result.starts.append(start)
            inside, taken = False, []

    result.framing_error = int(result.dropped > 0)
    return result


@dataclass
class StreamResult:
    words: list
    pairs: list
    framing: FramingResult
    error_register: int
    zero_words: int


def run_stream(beats, scale, lanes=LANES, gaps=None, enable=None):
    """scale is one SCALE for every pair, or a list with one for each stored pair.

    A stored pair keeps the SCALE that the register held when its first beat
    was taken, so a list gives them in the order the pairs were stored.
    """
    framing = frame(beats, enable)
    if isinstance(scale, (list, tuple)):
        scales = list(scale)
        if len(scales) != len(framing.pairs):
            raise ValueError(f"{len(scales)} SCALE values for {len(framing.pairs)} stored pairs")
    else:
        scales = [scale] * len(framing.pairs)
    pairs = [process_pair(pre, post, value, lanes, gaps)
             for (pre, post), value in zip(framing.pairs, scales)]
    words = [word for pair in pairs for word in pair.words]
    seed_error = int(any(pair.error for pair in pairs))
    zero_words = sum(sum(pair.zero) for pair in pairs)
    return StreamResult(words, pairs, framing, framing.framing_error | (seed_error << 1), zero_words)


# Self-check

def check_displacement(delays=(-41, 0, 23, 57), tolerance=1, lanes=LANES):
    from bma_signals import speckle_pair

    failures = []
    for number, delay in enumerate(delays):
        pre, post = speckle_pair(seed=100 + number, profile=lambda n: np.full_like(n, delay),
                                 noise=0.0)
        result = process_pair(pre, post, 512, lanes)
        for tile in range(TILES):
            # Only kernels whose match lies inside the post line can be measured.
            if not 0 <= KERNEL * tile + delay <= LINE - KERNEL:
                continue
            if abs(result.d[tile] - delay) > tolerance:
                failures.append(f"delay {delay}: tile {tile} gives d = {result.d[tile]}")
    return failures


def check_cordic(tolerance=10):
    failures = []
    table = tuple(round(math.atan(2.0 ** -k) * 32768 / math.pi) for k in range(12))
    if table != ANGLE_TABLE:
        failures.append(f"angle table {table} differs from {ANGLE_TABLE}")
    if cordic_phase(0, 0) != sum(ANGLE_TABLE):
        failures.append("zero vector does not give the sum of the table")

    # The CORDIC does not normalize its input, so truncated shifts spoil the
    # phase of short vectors. Correlations of real lines are far longer than
    # 2^16, the shortest vector checked here.
    vectors = [(2000000, 0), (0, 2000000), (-2000000, 1), (-2000000, -1), (1234567, -765432),
               (-1048576, 1048576), (-300000, -1900000), (65536, -40000), (100000, -2097152)]
    rng = np.random.default_rng(7)
    for _ in range(500):
        radius = rng.uniform(2 ** 16, 2 ** 21)
        angle = rng.uniform(-math.pi, math.pi)
        vectors.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    for x, y in vectors:
        expected = math.atan2(y, x) * 32768 / math.pi
        error = (cordic_phase(x, y) - expected + 32768) % 65536 - 32768
        if abs(error) > tolerance:
            failures.append(f"vector ({x}, {y}): phase {cordic_phase(x, y)}, atan2 {expected:.1f}")
    return failures


def check_zero(lanes=LANES):
    from bma_signals import speckle_pair

    failures = []
    zero = (np.zeros(LINE, dtype=np.int64), np.zeros(LINE, dtype=np.int64))
    result = process_pair(zero, zero, 512, lanes)
    if not all(result.zero) or any(result.phi):
        failures.append("all-zero pair does not give phi 0 in every tile")
    if result.disp != [sat16(256 * d) for d in result.d]:
        failures.append("all-zero pair does not give disp = 256 d")

    # A dark first kernel zeroes C of tile 0 alone
    pre, post = speckle_pair(seed=11, profile=lambda n: np.full_like(n, 6.5, dtype=float),
                             noise=0.0)
    for part in pre:
        part[:KERNEL] = 0
    result = process_pair(pre, post, 512, lanes)
    if result.zero != [True] + [False] * (TILES - 1):
        failures.append(f"dark first kernel gives zero flags {result.zero}")
    if result.disp[0] != 256 * result.d[0]:
        failures.append("dark first kernel gives a phase term in tile 0")
    return failures


def check_level_words(trials=2000, polynomial=CHECK_POLYNOMIAL):
    # A random level with one result changed: P and W must see the change and
    # name the changed tile and no other. Every single-bit change of every tile
    # is tried, then changes of random bits.
    failures = []
    rng = np.random.default_rng(21)
    if times_power(1, CHECK_BITS, polynomial) != 0b101:
        failures.append("x^21 does not reduce to x^2 + 1")
    changes = [(tile, 1 << bit) for tile in range(TILES) for bit in range(CHECK_BITS)]
    changes += [(int(rng.integers(0, TILES)), int(rng.integers(1, 1 << CHECK_BITS)))
                for _ in range(trials)]

    for tile, difference in changes:
        results = [int(rng.integers(0, 2)) << 20 | int(rng.integers(0, LANES)) << 14
                   | int(rng.integers(0, 1 << SAD_BITS)) for _ in range(TILES)]
        parity, weighted = check_words(results, polynomial)
        direct = 0
        for index, value in enumerate(results):
            direct ^= times_power(value, TILES - 1 - index, polynomial)
        if direct != weighted:
            failures.append(f"Horner gives {weighted:06x}, the sum of the terms {direct:06x}")

        changed = list(results)
        changed[tile] ^= difference
        other_parity, other_weighted = check_words(changed, polynomial)
        found = locate(parity ^ other_parity, weighted ^ other_weighted, polynomial)
        if other_weighted == weighted:
            failures.append(f"change {difference:06x} in tile {tile} leaves W as it was")
        elif found != [tile]:
            failures.append(f"change {difference:06x} in tile {tile} is located to {found}")
    return failures


def check_schedule(lanes=LANES):
    # An all-zero pair ties every lane to lane 0, which drives every seed to
    # the bottom of its range and so every window to its earliest beat.
    failures = []
    zero = (np.zeros(LINE, dtype=np.int64), np.zeros(LINE, dtype=np.int64))
    if process_pair(zero, zero, 512, lanes).error:
        failures.append(f"late seed with the gaps of the formula at {lanes} lanes")
    for level in (1, 0):
        gaps = {1: level_gap(1, lanes), 0: level_gap(0, lanes)}
        gaps[level] -= 1
        if not process_pair(zero, zero, 512, lanes, gaps).error:
            failures.append(f"no late seed with a gap of {gaps[level]} before level {level}")
    return failures


# Sign convention

def example_pair(delay=10.25, seed=3):
    from bma_signals import speckle_pair

    return speckle_pair(seed=seed, profile=lambda n: np.full_like(n, delay, dtype=float), noise=0.0)


def worked_example(delay=10.25, seed=3):
    pre, post = example_pair(delay, seed)
    positive = process_pair(pre, post, 512)
    negative = process_pair(pre, post, -512)
    conjugate = process_pair((pre[0], np.clip(-pre[1], -128, 127)),
                             (post[0], np.clip(-post[1], -128, 127)), 512)
    return positive, negative, conjugate


def main():
    parser = argparse.ArgumentParser(description="Sericite-BMA reference model")
    parser.add_argument("--gaps", action="store_true", help="print the level gap table")
    parser.add_argument("--check", action="store_true", help="run the model's own sanity check")
    parser.add_argument("--example", action="store_true", help="print the sign convention example")
    parser.add_argument("--id", action="store_true", help="print the value that ID reads")
    args = parser.parse_args()

    if args.id:
        print(f"{id_value():08X}")

    if args.gaps:
        print("LANES  gap before L1  gap before L0")
        for lanes, gap1, gap0 in gap_table():
            print(f"{lanes:5d}  {gap1:13d}  {gap0:13d}")

    if args.check:
        checks = {"displacement": check_displacement(), "cordic": check_cordic(),
                  "zero": check_zero(), "level words": check_level_words(),
                  "schedule": [failure for lanes in range(24, 37, 2)
                               for failure in check_schedule(lanes)]}
        for name, failures in checks.items():
            for failure in failures:
                print(f"FAIL {name}: {failure}")
        failed = sum(bool(failures) for failures in checks.values())
        print(f"{len(checks) - failed} passed, {failed} failed")
        if failed:
            sys.exit(1)

    if args.example:
        positive, negative, conjugate = worked_example()
        print("post line delayed by 10.25 samples, carrier fs/4")
        print("                                         SCALE +512  SCALE -512    Q negated")
        print("tile   d     Re C     Im C    phi        disp        disp      phi   disp(+512)")
        for tile in range(TILES):
            real, imag = positive.correlation[tile]
            print(f"{tile:4d} {positive.d[tile]:3d} {real:8d} {imag:8d} {positive.phi[tile]:6d} "
                  f"{positive.disp[tile]:11d} {negative.disp[tile]:11d} "
                  f"{conjugate.phi[tile]:8d} {conjugate.disp[tile]:12d}")


if __name__ == "__main__":
    main()
