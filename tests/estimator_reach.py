#!/usr/bin/env python3
"""Phase tracking of the estimator model for bursts off the detector's frequency grid."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from brx import code, estimator, transmitter  # noqa: E402

GAIN = 400.0
PHASE_MASK = (1 << estimator.PHASE_BITS) - 1

# (modulation, K, Es/N0 dB, residual rate in 2^-24 cycle per symbol^2, bursts)
SETS = [
    (transmitter.QPSK, 922, 1.0, 0, 300),
    (transmitter.QPSK, 922, 3.0, 8, 50),
    (transmitter.APSK16, 960, 6.0, 0, 50),
    (transmitter.QPSK, 32, 3.0, 0, 20),
]


def line_error(rng, modulation, length, esn0_db, rate, hypothesis_error):
    """Largest and mean distance (cycles) between the estimator's phase line and the true phase, and the SNR estimate."""
    permutation = list(range(length))
    rng.shuffle(permutation)
    pilot = rng.getrandbits(64)
    block = [rng.getrandbits(1) for _ in range(length)]
    stream = code.turbo_encode(block, permutation, 0xAAAA)
    symbols = transmitter.modulate(stream, pilot, modulation, 84)

    # frequency anywhere within half a 1/16-cycle bin of the hypothesis
    hypothesis = rng.choice((-4096, 0, 4096))
    freq = hypothesis + rng.uniform(-2047.0, 2047.0)
    # mean symbol energy: QPSK points (+-1, +-1), 16-APSK with 4 inner and 12 outer points at ring ratio 84/32
    energy = 2.0 if modulation == transmitter.QPSK else (4.0 + 12.0 * (84 / 32.0) ** 2) / 16.0
    sigma = GAIN * math.sqrt(energy / (2.0 * 10.0 ** (esn0_db / 10.0)))
    start = rng.random()
    samples = transmitter.channel(symbols, rng, GAIN * cmath.exp(2j * math.pi * start), freq, rate, 0, sigma)
    words = [(i & 0xFFF) | ((q & 0xFFF) << 12) for i, q in samples]

    result = estimator.estimate(words, 16, hypothesis + hypothesis_error, 0, pilot, modulation, length)
    largest = 0.0
    total = 0.0
    data_count = estimator.data_symbols(modulation, length)
    for data in range(data_count):
        n, _ = estimator.burst_position(estimator.PILOT_SYMBOLS + data, result.thresholds)
        phase = ((result.constant + n * (result.linear + result.rate * n)) & PHASE_MASK) / 2.0 ** estimator.PHASE_BITS
        truth = freq / 65536.0 * n + rate / 2.0 ** 24 * n * (n - 1) / 2.0 + start
        error = abs((phase - truth + 0.5) % 1.0 - 0.5)
        largest = max(largest, error)
        total += error
    return largest, total / data_count, result.snr


def snr_table(rng):
    """Mean snr_estimate of 60 full QPSK bursts at each Es/N0."""
    for esn0_db in (-6, -3, 0, 3, 6, 10, 15, 20):
        estimates = [line_error(rng, transmitter.QPSK, 922, esn0_db, 0, 0)[2] for _ in range(60)]
        print("Es/N0 %3d dB  mean snr_estimate %.0f" % (esn0_db, sum(estimates) / len(estimates)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", action="store_true",
                        help="hand the estimator a hypothesis 1/16 cycle per symbol off")
    parser.add_argument("--snr-table", action="store_true",
                        help="print the mean SNR estimate against Es/N0 instead")
    arguments = parser.parse_args()
    hypothesis_error = 4096 if arguments.fault else 0
    rng = random.Random(int(os.environ.get("SEED", "23")))
    if arguments.snr_table:
        snr_table(rng)
        return
    failed = 0
    for modulation, length, esn0_db, rate, count in SETS:
        slips = 0
        mean = 0.0
        for _ in range(count):
            largest, average, _ = line_error(rng, modulation, length, esn0_db, rate, hypothesis_error)
            slips += largest > 0.25
            mean += average
        name = "%s K=%d Es/N0=%.1f dB rate=%d" % ("16-APSK" if modulation else "QPSK", length, esn0_db, rate)
        print("%-40s slips %d/%d  mean line error %.4f cycle" % (name, slips, count, mean / count))
        failed += slips > 0
    print("%d passed, %d failed" % (len(SETS) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
