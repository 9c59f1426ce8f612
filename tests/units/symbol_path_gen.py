#!/usr/bin/env python3
"""Stimuli and expected results of the symbol path unit test, from the models."""

import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from brx import demapper, estimator  # noqa: E402

OUTPUT = os.path.join(ROOT, 'build', 'symbol_path')
SLOT_WORDS = 1024
MAX_REQUESTS = 512
RANDOM = 'random'


def pilot_point(pilot, m):
    return complex(1 - 2 * ((pilot >> (2 * m)) & 1), 1 - 2 * ((pilot >> (2 * m + 1)) & 1))


def apsk_point(bits, ring_ratio):
    shape = 2 * bits[3] + bits[2]
    radius = ring_ratio / 32 if shape != 3 else 1.0
    degrees = (45, 15, 75, 45)[shape]
    real = radius * math.cos(math.radians(degrees))
    imag = radius * math.sin(math.radians(degrees))
    return complex(-real if bits[0] else real, -imag if bits[1] else imag)


def make_slot(rng, modulation, block_length, ring_ratio, timing, freq, rate, gain, snr_db, pilot, length,
              data_scale=1.0):
    """A burst at nominal start 16 + timing, channel of the modulation section, 12-bit samples.

    Returns the samples, the coded bits of each burst symbol (None for pilots) and Nd."""
    data = estimator.data_symbols(modulation, block_length)
    points = [None] * (64 + data)
    bits = [None] * (64 + data)
    for n in range(32):
        points[n] = pilot_point(pilot, n)
    for block, start in enumerate(estimator.block_starts(data)):
        for m in range(8):
            points[start + m] = pilot_point(pilot, 8 * block + m)
    thresholds = estimator.block_thresholds(data)
    for d in range(data):
        n = estimator.burst_position(32 + d, thresholds)[0]
        if modulation == 0:
            symbol_bits = [rng.getrandbits(1) for _ in range(2)]
            points[n] = complex(1 - 2 * symbol_bits[0], 1 - 2 * symbol_bits[1])
        else:
            symbol_bits = [rng.getrandbits(1) for _ in range(4)]
            points[n] = apsk_point(symbol_bits, ring_ratio)
        points[n] *= data_scale
        bits[n] = symbol_bits
    # pi/4 on odd symbols, for pilots and QPSK data
    for n in range(1, len(points), 2):
        if bits[n] is None or modulation == 0:
            points[n] *= cmath.exp(1j * math.pi / 4)
    energy = sum(abs(points[n]) ** 2 for n in range(len(points)) if bits[n] is not None) / data
    sigma = math.sqrt(energy * abs(gain) ** 2 / 10 ** (snr_db / 10) / 2) if snr_db is not None else 0.0
    samples = []
    for address in range(length):
        n = address - 16 - timing
        value = complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        if 0 <= n < len(points):
            phase = freq / 2 ** 16 * n + rate / 2 ** 24 * n * (n - 1) / 2
            value += gain * points[n] * cmath.exp(2j * math.pi * phase)
        real = max(-2048, min(2047, round(value.real)))
        imag = max(-2048, min(2047, round(value.imag)))
        samples.append(((imag & 0xFFF) << 12) | (real & 0xFFF))
    return samples, bits, data


def request_plan(rng, modulation, data, count):
    """(gap, index, apriori_enable): runs of consecutive data symbols, jumps, pauses and a few
    indices outside the data (0 to 31 and past 32 + Nd), which the unit maps modulo 1024."""
    plan = []
    step = 2 if modulation else 1
    apriori_enable = 1
    index = 32
    while len(plan) < count:
        kind = rng.random()
        if kind < 0.15:
            index = rng.randrange(0, 64 + data)
            gap = rng.randrange(step, 6)
        elif kind < 0.25:
            # the a priori enable changes only while nothing is in flight
            index = 32 + rng.randrange(0, data)
            gap = rng.randrange(20, 40)
            apriori_enable = rng.getrandbits(1)
        else:
            index = index + 1 if index + 1 < 32 + data else 32
            gap = step
        plan.append((gap, index, apriori_enable))
    return plan


def case_list():
    """(modulation, K, ring, timing, freq, rate, gain, snr, length, residual[, data scale]).

    A residual of None puts the detector's frequency within +-15 and its rate within +-1 of
    the truth; otherwise the frequency is that far off the hypothesis (2^-16 cycle per
    symbol, 2048 is 1/32) and the rate is exact. The clean cases are held to hard decisions,
    the others clip, lose their last blocks or carry no signal. A data scale sets the data
    symbols' amplitude against the pilots'; at 12 every data symbol saturates the estimator's
    output, in all four quadrants. The last case is strong enough that the eight group
    magnitudes add up to between 2^17 and 2^18, so the gain divisor has its bit 17 set."""
    return [
        (0, 922, 84, 5, 2100, -900, 600 * cmath.exp(0.7j), 3.0, 1024, None),
        (0, 32, 84, -16, -31000, 12000, 40 * cmath.exp(2.9j), 15.0, 1024, None),
        (1, 960, 84, 16, 800, 300, 300 * cmath.exp(-2.1j), 14.0, 1024, None),
        (1, 100, 100, 0, -4000, -5000, 9 * cmath.exp(1.3j), 18.0, 600, None),
        (1, 400, 255, -7, 123, 4567, 2000 * cmath.exp(0.2j), 25.0, 1024, None),
        (0, 500, 84, 3, 0, 0, 0, None, 0, None),
        (0, 600, 84, 9, -700, 2000, 1500 * cmath.exp(-0.4j), 20.0, 500, None),
        (1, 958, 90, -3, 32000, -32000, 150 * cmath.exp(3.1j), 8.0, 1024, None),
        (0, 922, 84, 2, 1500, 40, 500 * cmath.exp(1.1j), 20.0, 1024, 68),
        (0, 922, 84, -9, -2500, -60, 500 * cmath.exp(-2.3j), 20.0, 1024, -68),
        (0, 922, 84, 11, 4096, 0, 450 * cmath.exp(0.3j), 20.0, 1024, 34),
        (1, 960, 84, -4, -800, 25, 350 * cmath.exp(2.0j), 22.0, 1024, -34),
        (0, 922, 84, 0, 6000, -10, 500 * cmath.exp(-0.9j), 20.0, 1024, RANDOM),
        (1, 960, 84, 7, 1000, 0, 350 * cmath.exp(1.5j), 22.0, 1024, RANDOM),
        (0, 32, 84, -12, 900, 100, 500 * cmath.exp(2.5j), 20.0, 1024, RANDOM),
        (0, 300, 84, 2, 100, 0, 100 * cmath.exp(0.4j), 30.0, 1024, None, 12.0),
        (1, 32, 84, 13, -1200, -100, 350 * cmath.exp(-1.2j), 22.0, 1024, RANDOM),
        (0, 922, 84, -5, 1800, 200, 850 * cmath.exp(-1.6j), 25.0, 1024, None),
    ]


def main():
    rng = random.Random(20251)
    os.makedirs(OUTPUT, exist_ok=True)
    sample_lines = []
    feedback_lines = []
    config_lines = []
    request_lines = []
    symbol_lines = []
    llr_lines = []
    hard_errors = 0
    hard_total = 0
    cases = case_list()
    for case in cases:
        modulation, block_length, ring_ratio, timing, freq, rate, gain, snr_db, length, residual = case[:10]
        data_scale = case[10] if len(case) > 10 else 1.0
        outer_radius = abs(gain) * ring_ratio / 32 if modulation else abs(gain)
        clean = snr_db is not None and snr_db >= 14 and length == SLOT_WORDS and outer_radius < 1400
        pilot = rng.getrandbits(64)
        samples, bits, data = make_slot(rng, modulation, block_length, ring_ratio, timing,
                                        freq, rate, gain, snr_db, pilot, length, data_scale)
        if residual is None:
            # the detector's grid point is near, not at, the true values
            detect_freq = (freq + rng.randrange(-15, 16)) & 0xFFFF
            detect_rate = (rate + rng.randrange(-1, 2)) & 0xFFFF
        else:
            if residual == RANDOM:
                residual = rng.randrange(-2047, 2048)
            detect_freq = (freq - residual) & 0xFFFF
            detect_rate = rate & 0xFFFF
        offset = 16 + timing
        result = estimator.estimate(samples, offset, detect_freq, detect_rate, pilot, modulation, block_length)
        feedback = [rng.getrandbits(32) for _ in range(SLOT_WORDS)]
        plan = request_plan(rng, modulation, data, MAX_REQUESTS)
        starts = estimator.block_starts(data)

        sample_lines += ['%06x' % w for w in samples + [0] * (SLOT_WORDS - len(samples))]
        feedback_lines += ['%08x' % w for w in feedback]
        config_lines += ['%08x' % v for v in (
            offset, detect_freq, detect_rate, pilot & 0xFFFFFFFF, pilot >> 32, modulation,
            block_length, ring_ratio, length, result.snr, len(plan), data) + tuple(starts)]
        case_errors = 0
        for gap, index, apriori_enable in plan:
            n = estimator.burst_position(index, result.thresholds)[0]
            real, imag = estimator.symbol(result, samples, index)
            word = feedback[(index - 32) & 0x3FF]
            llrs = demapper.demap(real, imag, word, modulation, ring_ratio, apriori_enable)
            request_lines.append('%08x' % ((gap << 24) | (apriori_enable << 23) | (n << 10) | index))
            symbol_lines.append('%05x' % (((imag & 0x1FF) << 9) | (real & 0x1FF)))
            llr_lines.append('%06x' % demapper.pack(llrs))
            if n < len(bits) and bits[n] is not None and clean and not apriori_enable:
                for b, bit in enumerate(bits[n]):
                    hard_total += 1
                    case_errors += (llrs[b] < 0) != (bit == 1)
        hard_errors += case_errors
        print('case mod %d K %3d residual %5s: snr %3d mantissa %3d shift %2d slopes %s residuals %s '
              'bit errors %d' % (modulation, block_length, residual, result.snr, result.mantissa, result.shift,
                                 result.slopes, result.residuals, case_errors))

    for name, lines in (('samples', sample_lines), ('feedback', feedback_lines), ('config', config_lines),
                        ('requests', request_lines), ('symbols', symbol_lines), ('llrs', llr_lines)):
        with open(os.path.join(OUTPUT, name + '.hex'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    print('cases %d, requests %d, model bit errors at high SNR %d of %d' % (
        len(cases), len(request_lines), hard_errors, hard_total))
    if hard_total == 0 or hard_errors * 100 > hard_total:
        print('model check failed')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
