#!/usr/bin/env python3
"""Stimuli and expected results of the SISO unit testbench, into build/siso/."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from brx import code, siso  # noqa: E402
from brx.fixed import saturate, to_unsigned  # noqa: E402

OUTPUT = os.path.join(ROOT, "build", "siso")


def random_half(rng, steps):
    return [(rng.randint(-32, 31), rng.randint(-32, 31), rng.randint(-128, 127))
            for _ in range(steps)]


def extreme_half(rng, steps):
    """Inputs at the ends of their ranges, to drive the metric spread up."""
    return [(rng.choice((-32, 31)), rng.choice((-32, 31, 0)),
             rng.choice((-128, -127, 127, 0)))
            for _ in range(steps)]


def coded_half(rng, steps, amplitude, noise, apriori_quality):
    """A terminated codeword with Gaussian noise and a priori values that
    agree with the sent bit with the given probability; parity punctured
    by the default pattern as in a code-1 half."""
    bits = [rng.randint(0, 1) for _ in range(steps - code.TAIL_STEPS)]
    systematic, parity = code.rsc_encode(bits)
    half = []
    for k in range(steps):
        ls = saturate(round(amplitude * (1 - 2 * systematic[k])
                            + rng.gauss(0, noise)), 6)
        lp = saturate(round(amplitude * (1 - 2 * parity[k])
                            + rng.gauss(0, noise)), 6)
        if k < steps - code.TAIL_STEPS and code.parity_source(
                code.DEFAULT_PUNCTURE, k) != 1:
            lp = 0
        la = 0
        if apriori_quality and k < steps - code.TAIL_STEPS:
            sign = 1 - 2 * systematic[k]
            if rng.random() > apriori_quality:
                sign = -sign
            la = saturate(sign * rng.randint(0, 90), 8)
        half.append((ls, lp, la))
    return half


def cases(rng):
    result = []
    for steps in (35, 36, 63, 64, 65, 96, 97, 127, 128, 129, 160, 200):
        result.append(("random", random_half(rng, steps)))
    for steps in (35, 64, 99, 963):
        result.append(("extreme", extreme_half(rng, steps)))
    for steps, noise, quality in ((35, 6, 0), (131, 8, 0), (256, 10, 0.8),
                                  (515, 12, 0.9), (925, 9, 0), (963, 11, 0.85),
                                  (963, 16, 0.7), (640, 7, 0.95)):
        result.append(("coded", coded_half(rng, steps, 12, noise, quality)))
    for _ in range(4):
        steps = rng.randint(35, 963)
        result.append(("random", random_half(rng, steps)))
    return result


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    os.makedirs(OUTPUT, exist_ok=True)
    header = []
    stimulus = []
    expected = []
    modulo_misses = 0
    for index, (kind, half) in enumerate(cases(rng)):
        results, order = siso.decode_half(half)
        exact, _ = siso.decode_half(half, width=0)
        if exact != results:
            modulo_misses += 1
        # both steps of a 16-APSK symbol come out back to back
        place = {k: i for i, k in enumerate(order)}
        for k in range(0, len(half) - 1, 2):
            if abs(place[k] - place[k + 1]) != 1:
                raise SystemExit(f"half {index}: steps {k} and {k + 1} apart")
        # start to step 0: same cycle for some halves, later for others
        delay = index % 4
        header.append((len(half) << 4) | delay)
        tags = [rng.getrandbits(10) for _ in half]
        for (ls, lp, la), tag in zip(half, tags):
            stimulus.append((tag << 20) | (to_unsigned(la, 8) << 12)
                            | (to_unsigned(lp, 6) << 6) | to_unsigned(ls, 6))
        # result word: k, A = Ls + La' (La' = La with -128 read as -127),
        # tag, extrinsic, hard decision, parity extrinsic
        for k in order:
            extrinsic, hard, parity_extrinsic = results[k]
            ls, _, la = half[k]
            step_sum = ls + max(la, -127)
            expected.append((k << 36) | (to_unsigned(step_sum, 9) << 27)
                            | (tags[k] << 17) | (to_unsigned(extrinsic, 8) << 9)
                            | (hard << 8) | to_unsigned(parity_extrinsic, 8))
        print(f"half {index:2d}: {kind:7s} N = {len(half):3d}")
    with open(os.path.join(OUTPUT, "siso_halves.hex"), "w") as handle:
        handle.write(f"{len(header):04x}\n")
        handle.writelines(f"{word:04x}\n" for word in header)
    with open(os.path.join(OUTPUT, "siso_steps.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in stimulus)
    with open(os.path.join(OUTPUT, "siso_results.hex"), "w") as handle:
        handle.writelines(f"{word:012x}\n" for word in expected)
    print(f"{len(header)} halves, {len(stimulus)} steps, {len(expected)} results")
    print(f"halves where modulo metrics differ from plain integers: {modulo_misses}")


if __name__ == "__main__":
    main()
