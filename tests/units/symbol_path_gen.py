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


def pilot_point(pilot, m):
    return complex(1 - 2 * ((pilot >> (2 * m)) & 1), 1 - 2 * ((pilot >> (2 * m + 1)) & 1))


def apsk_point(bits, ring_ratio):
    shape = 2 * bits[3] + bits[2]
    radius = ring_ratio / 32 if shape != 3 else 1.0
    degrees = (45, 15, 75, 45)[shape]
    real = radius * math.cos(math.radians(degrees))
    imag = radius * math.sin(math.radians(degrees))
    return complex(-real if bits[0] else real, -imag if bits[1] else imag)


def make_slot(rng, modulation, block_length, ring_ratio, timing, freq, rate, gain, snr_db, pilot, length):
    """A burst at nominal start 16 + timing, channel of the modulation section, 12-bit samples."""
    data = estimator.data_symbols(modulation, block_length)
    points = []
    bits = []
    for n in range(64 + data):
        if n < 32 or n >= 32 + data:
            point = pilot_point(pilot, n if n < 32 else n - 32 - data)
            if n & 1:
                point *= cmath.exp(1j * math.pi / 4)
            points.append(point)
            bits.append(None)
        elif modulation == 0:
            symbol_bits = [rng.getrandbits(1) for _ in range(2)]
            point = complex(1 - 2 * symbol_bits[0], 1 - 2 * symbol_bits[1])
            if n & 1:
                point *= cmath.exp(1j * math.pi / 4)
            points.append(point)
            bits.append(symbol_bits)
        else:
            symbol_bits = [rng.getrandbits(1) for _ in range(4)]
            points.append(apsk_point(symbol_bits, ring_ratio))
            bits.append(symbol_bits)
    energy = sum(abs(p) ** 2 for p in points[32:32 + data]) / data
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
    """(gap, n, apriori_enable): runs of consecutive data symbols, jumps, pauses and a few pilots."""
    plan = []
    step = 2 if modulation else 1
    apriori_enable = 1
    n = 32
    while len(plan) < count:
        kind = rng.random()
        if kind < 0.15:
            n = rng.randrange(0, 64 + data)
            gap = rng.randrange(step, 6)
        elif kind < 0.25:
            # the a priori enable changes only while nothing is in flight
            n = 32 + rng.randrange(0, data)
            gap = rng.randrange(20, 40)
            apriori_enable = rng.getrandbits(1)
        else:
            n = n + 1 if n + 1 < 32 + data else 32
            gap = step
        plan.append((gap, n, apriori_enable))
    return plan


def case_list(rng):
    cases = []
    # (modulation, K, ring, timing, freq, rate, gain, snr, length); the clean ones are held to
    # hard decisions, the others clip, lose their postamble or carry no signal
    cases.append((0, 922, 84, 5, 2100, -900, 600 * cmath.exp(0.7j), 3.0, 1024))
    cases.append((0, 32, 84, -16, -31000, 12000, 40 * cmath.exp(2.9j), 15.0, 1024))
    cases.append((1, 960, 84, 16, 800, 300, 300 * cmath.exp(-2.1j), 14.0, 1024))
    cases.append((1, 100, 100, 0, -4000, -5000, 9 * cmath.exp(1.3j), 18.0, 600))
    cases.append((1, 400, 255, -7, 123, 4567, 2000 * cmath.exp(0.2j), 25.0, 1024))
    cases.append((0, 500, 84, 3, 0, 0, 0, None, 0))
    cases.append((0, 600, 84, 9, -700, 2000, 1500 * cmath.exp(-0.4j), 20.0, 500))
    cases.append((1, 958, 90, -3, 32000, -32000, 150 * cmath.exp(3.1j), 8.0, 1024))
    return cases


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
    for modulation, block_length, ring_ratio, timing, freq, rate, gain, snr_db, length in case_list(rng):
        clean = snr_db is not None and snr_db >= 14 and length == SLOT_WORDS and abs(gain) * ring_ratio / 32 < 1400
        pilot = rng.getrandbits(64)
        samples, bits, data = make_slot(rng, modulation, block_length, ring_ratio, timing,
                                        freq, rate, gain, snr_db, pilot, length)
        # the detector's grid point is near, not at, the true values; a rate error
    # of one unit already turns a 1,000-symbol burst by a tenth of a cycle
        detect_freq = (freq + rng.randrange(-15, 16)) & 0xFFFF
        detect_rate = (rate + rng.randrange(-1, 2)) & 0xFFFF
        offset = 16 + timing
        result = estimator.estimate(samples, offset, detect_freq, detect_rate, pilot, modulation, block_length)
        feedback = [rng.getrandbits(32) for _ in range(SLOT_WORDS)]
        plan = request_plan(rng, modulation, data, MAX_REQUESTS)

        sample_lines += ['%06x' % w for w in samples + [0] * (SLOT_WORDS - len(samples))]
        feedback_lines += ['%08x' % w for w in feedback]
        config_lines += ['%08x' % v for v in (
            offset, detect_freq, detect_rate, pilot & 0xFFFFFFFF, pilot >> 32, modulation,
            block_length, ring_ratio, length, result.snr, len(plan), 0)]
        for gap, n, apriori_enable in plan:
            real, imag = estimator.symbol(result, samples, n)
            word = feedback[(n - 32) & 0x3FF]
            llrs = demapper.demap(real, imag, word, modulation, ring_ratio, apriori_enable)
            request_lines.append('%08x' % ((gap << 24) | (apriori_enable << 23) | n))
            symbol_lines.append('%05x' % (((imag & 0x1FF) << 9) | (real & 0x1FF)))
            llr_lines.append('%06x' % demapper.pack(llrs))
            if bits[n] is not None and clean and not apriori_enable:
                for b, bit in enumerate(bits[n]):
                    hard_total += 1
                    hard_errors += (llrs[b] < 0) != (bit == 1)
        print('case mod %d K %3d: snr %3d mantissa %3d shift %2d slope %6d magnitudes %s' % (
            modulation, block_length, result.snr, result.mantissa, result.shift, result.slope, result.magnitudes))

    for name, lines in (('samples', sample_lines), ('feedback', feedback_lines), ('config', config_lines),
                        ('requests', request_lines), ('symbols', symbol_lines), ('llrs', llr_lines)):
        with open(os.path.join(OUTPUT, name + '.hex'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    print('cases %d, requests %d, model bit errors at high SNR %d of %d' % (
        len(case_list(rng)), len(request_lines), hard_errors, hard_total))
    if hard_total == 0 or hard_errors * 100 > hard_total:
        print('model check failed')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
