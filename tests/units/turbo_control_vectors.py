#!/usr/bin/env python3
"""Vectors for turbo_control_tb.v: expected words and bank contents from the loop model.

The symbol path and the SISO are replaced by simple functions that the
testbench computes the same way, so that every bank write and every step
input of turbo_control can be checked against model/brx/turbo.py.
With --siso the SISO model itself takes the stand-in's place, for a run
with the SISO's RTL. Usage: turbo_control_vectors.py [--siso] OUTPUT.hex
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from brx.fixed import wrap  # noqa: E402
from brx.output import status_word, pack_decisions  # noqa: E402
from brx.turbo import LoopMemories, decode_burst  # noqa: E402
from brx import siso as siso_model  # noqa: E402

WINDOW = 32
OFFSET = 5
FREQ_INDEX = 3
RATE_INDEX = 4
SNR = 77


def stand_in_demap(modulation):
    def demap(n, word, enable):
        values = []
        for b in range(4):
            apriori = wrap(word >> (8 * b), 8) if (modulation and enable) else 0
            values.append(wrap(5 * n + 11 * b + (apriori >> 2), 6))
        return values
    return demap


def stand_in_siso(hard_zero):
    def siso(inputs):
        results = []
        for k, (systematic, parity, apriori) in enumerate(inputs):
            extrinsic = wrap(3 * systematic + 5 * parity + apriori + 7 * k, 8)
            hard = 0 if hard_zero else (systematic + apriori + k) & 1
            parity_extrinsic = wrap(systematic - 2 * parity + k, 8)
            results.append((extrinsic, hard, parity_extrinsic))
        order = []
        steps = len(inputs)
        end = (steps + steps % 2 - 1) % WINDOW + 1
        start = 0
        while start < steps:
            order.extend(range(min(end, steps) - 1, start - 1, -1))
            start, end = end, end + WINDOW
        return results, order
    return siso


def scenarios(rng):
    yield dict(size=64, modulation=0, puncture=0xAAAA, limit=2, hard_zero=False, found=1)
    yield dict(size=64, modulation=1, puncture=0xAAAA, limit=2, hard_zero=False, found=1)
    yield dict(size=32, modulation=0, puncture=0x1234, limit=3, hard_zero=True, found=1)
    yield dict(size=200, modulation=1, puncture=0x5555, limit=1, hard_zero=True, found=1)
    yield dict(size=100, modulation=0, puncture=0xAAAA, limit=4, hard_zero=False, found=0)
    yield dict(size=962 - 2, modulation=1, puncture=rng.getrandbits(16), limit=2, hard_zero=False, found=1)
    yield dict(size=922, modulation=0, puncture=rng.getrandbits(16), limit=2, hard_zero=False, found=1)
    yield dict(size=960, modulation=1, puncture=0xAAAA, limit=3, hard_zero=False, found=1)
    yield dict(size=2 * rng.randint(16, 480), modulation=1, puncture=rng.getrandbits(16), limit=3,
               hard_zero=False, found=1)


def main():
    real_siso = "--siso" in sys.argv
    rng = random.Random(5)
    memories = LoopMemories()
    out = []
    cases = list(scenarios(rng))
    out.append(len(cases))
    for case in cases:
        size = case["size"]
        permutation = list(range(size))
        rng.shuffle(permutation)
        out += [size, case["modulation"], case["puncture"], case["limit"], int(case["hard_zero"]),
                case["found"]]
        out += permutation
        if case["found"]:
            burst = decode_burst(size, case["modulation"], case["puncture"], case["limit"],
                                 permutation + [None] * (1024 - size),
                                 stand_in_demap(case["modulation"]),
                                 siso_model.decode_half if real_siso else stand_in_siso(case["hard_zero"]),
                                 memories)
            status = status_word(int(burst.passed), 0, burst.iterations, FREQ_INDEX, RATE_INDEX,
                                 OFFSET, SNR)
            words = pack_decisions(burst.decisions) + [status]
        else:
            words = [status_word(3, 0, 0, FREQ_INDEX, RATE_INDEX, OFFSET, 0)]
        out.append(len(words))
        out += words
        out += memories.extrinsic0[:size]
        out += memories.extrinsic1[:size]
        feedback_words = size // 2 + 3 if case["modulation"] else 0
        out.append(feedback_words)
        out += memories.feedback[:feedback_words]
    with open(sys.argv[-1], "w") as handle:
        for value in out:
            handle.write("%08x\n" % (value & 0xFFFFFFFF))


if __name__ == "__main__":
    main()
