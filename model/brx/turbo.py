"""Turbo loop: halves, extrinsic and feedback banks, early stop."""

from .code import (TAIL_STEPS, parity_source, systematic_position,
                   parity_position)
from .crc import CrcAccumulator
from .fixed import saturate, wrap

MEMORY_WORDS = 1024

# Extrinsic bank word: [7:0] extrinsic, [13:8] systematic LLR, [14] hard
EXTRINSIC_MASK = 0xFF
SYSTEMATIC_SHIFT = 8
HARD_SHIFT = 14


class LoopMemories:
    """Contents of the extrinsic and feedback banks.

    The banks are not cleared by reset or between bursts. Words that a
    burst never writes start at 0 here and at random in the hardware."""

    def __init__(self):
        self.extrinsic0 = [0] * MEMORY_WORDS
        self.extrinsic1 = [0] * MEMORY_WORDS
        self.feedback = [0] * MEMORY_WORDS


def _byte(value):
    return value & 0xFF


def _write_bytes(word, updates):
    for index, value in updates:
        word &= ~(0xFF << (8 * index))
        word |= _byte(value) << (8 * index)
    return word


class HalfRecord:
    """What one half put into the SISO and got back, for unit tests."""

    def __init__(self, code, inputs, results, order):
        self.code = code
        self.inputs = inputs
        self.results = results
        self.order = order


class BurstResult:
    def __init__(self, iterations, passed, decisions, halves):
        self.iterations = iterations
        self.passed = passed
        self.decisions = decisions
        self.halves = halves


def clear_tail_feedback(memories, size):
    """Zero the three tail symbols' words, done while the burst is estimated."""
    for n in range(size // 2, size // 2 + TAIL_STEPS):
        memories.feedback[n] = 0


def _half_llrs(size, modulation, demap, memories, apriori_enable):
    """Channel LLR of every stream bit, as the symbol path gives it in a half."""
    per_symbol = 4 if modulation else 2
    symbols = (2 * size + 4 * TAIL_STEPS) // per_symbol
    llrs = []
    for n in range(symbols):
        values = demap(n, memories.feedback[n], apriori_enable)
        llrs.extend(values[:per_symbol])
    return llrs


def run_half(code, first, size, modulation, puncture, permutation, demap,
             siso, memories, crc=None):
    """One half-iteration: step inputs, SISO, then the bank writes."""
    steps = size + TAIL_STEPS
    llrs = _half_llrs(size, modulation, demap, memories, not first)
    inputs = []
    addresses = []
    for k in range(steps):
        parity_bit = parity_position(code, k, size, puncture)
        parity = llrs[parity_bit] if parity_bit is not None else 0
        if k >= size:
            systematic = llrs[systematic_position(code, k, size)]
            apriori = 0
            address = k
        elif code == 1:
            systematic = llrs[2 * k]
            word = memories.extrinsic0[k]
            apriori = 0 if first else wrap(word & EXTRINSIC_MASK, 8)
            address = k
        else:
            address = permutation[k] & 0x3FF
            word = memories.extrinsic1[address]
            systematic = wrap((word >> SYSTEMATIC_SHIFT) & 0x3F, 6)
            apriori = wrap(word & EXTRINSIC_MASK, 8)
        inputs.append((systematic, parity, apriori))
        addresses.append(address)

    results, order = siso(inputs)

    # extrinsic banks and CRC
    for k in range(size):
        extrinsic, hard, _ = results[k]
        if code == 1:
            systematic = inputs[k][0]
            memories.extrinsic1[k] = ((systematic & 0x3F) << SYSTEMATIC_SHIFT
                                      | _byte(extrinsic))
        else:
            memories.extrinsic0[addresses[k]] = ((hard << HARD_SHIFT)
                                                 | _byte(extrinsic))
            if crc is not None:
                crc.add(addresses[k], hard)

    # feedback bank, natural order, 16-APSK only
    if modulation:
        for k in range(size):
            extrinsic, _, parity_extrinsic = results[k]
            symbol = k >> 1
            base = 2 * (k & 1)
            updates = []
            selected = parity_source(puncture, k) == code
            if code == 1:
                updates.append((base, saturate(extrinsic + inputs[k][2], 8)))
                if selected:
                    updates.append((base + 1, parity_extrinsic))
                elif first:
                    updates.append((base + 1, 0))
            elif selected:
                updates.append((base + 1, parity_extrinsic))
            memories.feedback[symbol] = _write_bytes(memories.feedback[symbol],
                                                     updates)
    return HalfRecord(code, inputs, results, order)


def decode_burst(size, modulation, puncture, limit, permutation, demap, siso,
                 memories):
    """Iterate until the CRC of a code-2 half passes or the limit is reached.

    demap(n, word, enable) gives the four LLRs of data symbol n from the
    feedback word (a priori forced to 0 when enable is 0); siso(inputs)
    gives ([(extrinsic, hard, parity extrinsic)] by step, output order)."""
    permutation = [0 if p is None else p for p in permutation]
    if modulation:
        clear_tail_feedback(memories, size)
    halves = []
    passed = False
    iterations = 0
    for iteration in range(1, limit + 1):
        iterations = iteration
        halves.append(run_half(1, iteration == 1, size, modulation, puncture,
                               permutation, demap, siso, memories))
        crc = CrcAccumulator(size)
        halves.append(run_half(2, False, size, modulation, puncture,
                               permutation, demap, siso, memories, crc))
        if crc.passed():
            passed = True
            break
    decisions = [(memories.extrinsic0[j] >> HARD_SHIFT) & 1
                 for j in range(size)]
    return BurstResult(iterations, passed, decisions, halves)
