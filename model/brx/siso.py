"""Max-log-MAP SISO decoder, bit-exact with rtl/siso_decoder.v."""

from .code import BRANCHES, STATES
from .fixed import saturate, wrap

WINDOW = 32
METRIC_BITS = 10

# Start vector of a known state (trellis start, terminated end): state 0 at
# 0 and every other state 128 below it, as 10-bit modulo metrics.
KNOWN_START = tuple([0] + [wrap(-128, METRIC_BITS)] * (STATES - 1))
UNIFORM_START = tuple([0] * STATES)

# ACS candidates: for the forward recursion the two branches that end in a
# state, first the one from the state with bit 0 clear; for the backward
# recursion the two branches that leave a state, first the one with input 0.
INCOMING = [sorted((b for b in BRANCHES if b[2] == s), key=lambda b: b[0] & 1)
            for s in range(STATES)]
OUTGOING = [sorted((b for b in BRANCHES if b[0] == s), key=lambda b: b[1])
            for s in range(STATES)]


def branch_metric(systematic_sum, parity, bit, parity_bit):
    """Branch metric: the systematic sum for input 0, plus Lp for parity 0."""
    metric = 0
    if bit == 0:
        metric += systematic_sum
    if parity_bit == 0:
        metric += parity
    return metric


def step_terms(systematic, parity, apriori):
    """The two terms of a step's branch metrics: (Ls + La, Lp).

    The a priori value -128 is taken as -127 to keep the largest ACS
    difference below 512."""
    return systematic + max(apriori, -127), parity


def _select(first, second, width):
    if wrap(first - second, width) >= 0:
        return first
    return second


def forward(metrics, terms, width=METRIC_BITS):
    """alpha(k+1) from alpha(k) and the step's (A, Lp)."""
    systematic_sum, parity = terms
    result = []
    for state in range(STATES):
        candidates = [metrics[b[0]] + branch_metric(systematic_sum, parity,
                                                    b[1], b[3])
                      for b in INCOMING[state]]
        result.append(wrap(_select(candidates[0], candidates[1], width),
                           width))
    return tuple(result)


def backward(metrics, terms, width=METRIC_BITS):
    """beta(k) from beta(k+1) and the step's (A, Lp)."""
    systematic_sum, parity = terms
    result = []
    for state in range(STATES):
        candidates = [metrics[b[2]] + branch_metric(systematic_sum, parity,
                                                    b[1], b[3])
                      for b in OUTGOING[state]]
        result.append(wrap(_select(candidates[0], candidates[1], width),
                           width))
    return tuple(result)


def relative(metrics, width=METRIC_BITS):
    """Metrics against state 0, as signed values."""
    return tuple(wrap(m - metrics[0], width) for m in metrics)


def scale(value):
    """sat8(floor(3 * value / 4))."""
    return saturate((3 * value) >> 2, 8)


def output(alpha_relative, beta, terms, width=METRIC_BITS):
    """(extrinsic, hard, parity extrinsic) of one step."""
    systematic_sum, parity = terms
    beta_relative = relative(beta, width)
    best = {}
    for state, bit, following, parity_bit in BRANCHES:
        value = alpha_relative[state] + beta_relative[following]
        key = (bit, parity_bit)
        best[key] = max(best.get(key, value), value)
    extrinsic = (max(best[0, 0] + parity, best[0, 1])
                 - max(best[1, 0] + parity, best[1, 1]))
    parity_extrinsic = (max(best[0, 0] + systematic_sum, best[1, 0])
                        - max(best[0, 1] + systematic_sum, best[1, 1]))
    hard = 1 if systematic_sum + extrinsic < 0 else 0
    return scale(extrinsic), hard, scale(parity_extrinsic)


def windows(steps):
    """Step ranges of the windows.

    The grid ends at the step count rounded up to even, so every window
    starts on an even step. Only the first window may be short, and the
    last one lacks the step past the end when the count is odd."""
    grid = steps + (steps & 1)
    first = (grid - 1) % WINDOW + 1
    ranges = [(0, first)]
    while ranges[-1][1] < grid:
        start = ranges[-1][1]
        ranges.append((start, start + WINDOW))
    ranges[-1] = (ranges[-1][0], steps)
    return ranges


def decode_half(inputs, width=METRIC_BITS):
    """Decode one half.

    inputs: per step (Ls, Lp, La), steps 0 .. N-1 with the tail last.
    Returns (results, order): results[k] = (extrinsic, hard, parity
    extrinsic) and order = the step indices in the order of result_valid.
    A width of 0 runs the same algorithm on plain integers, as a check of
    the modulo arithmetic."""
    steps = len(inputs)
    terms = [step_terms(*step) for step in inputs]
    if width == 0:
        width = 64
    known = tuple(wrap(m, width) for m in KNOWN_START)

    # forward recursion over the whole half
    alpha = []
    metrics = known
    for k in range(steps):
        alpha.append(relative(metrics, width))
        metrics = forward(metrics, terms[k], width)

    ranges = windows(steps)
    results = [None] * steps
    order = []
    for index, (start, end) in enumerate(ranges):
        # end metrics: terminated state after the last window, else a
        # training pass over the next window
        if index == len(ranges) - 1:
            beta = known
        else:
            following = ranges[index + 1]
            beta = known if index + 1 == len(ranges) - 1 else UNIFORM_START
            for k in range(following[1] - 1, following[0] - 1, -1):
                beta = backward(beta, terms[k], width)
        for k in range(end - 1, start - 1, -1):
            results[k] = output(alpha[k], beta, terms[k], width)
            order.append(k)
            beta = backward(beta, terms[k], width)
    return results, order




def result_latency(steps):
    """Cycles from the last step_valid to the last result_valid; siso_done
    follows one cycle later."""
    return 3 * WINDOW + 6 + (steps & 1)
