"""Constituent code, turbo stream layout and CRC-16 of the brx decoder."""

# Trellis of the 8-state recursive code, feedback 1 + D^2 + D^3 (octal 13)
# and feedforward 1 + D + D^3 (octal 15). The state is the shift register
# {a(k-1), a(k-2), a(k-3)} with a(k-1) in bit 2, so a step shifts right.

STATES = 8
TAIL_STEPS = 3


def _feedback(state):
    return ((state >> 1) ^ state) & 1


def _step(state, bit):
    a = bit ^ _feedback(state)
    parity = a ^ (state >> 2) ^ (state & 1)
    return (a << 2) | (state >> 1), parity & 1


# NEXT_STATE[s][u] and PARITY[s][u] for input bit u
NEXT_STATE = [[_step(s, u)[0] for u in (0, 1)] for s in range(STATES)]
PARITY = [[_step(s, u)[1] for u in (0, 1)] for s in range(STATES)]

# Tail input that drives the register towards state 0
TAIL_INPUT = [_feedback(s) for s in range(STATES)]

# (state, input, next state, parity) for every branch
BRANCHES = [(s, u, NEXT_STATE[s][u], PARITY[s][u])
            for s in range(STATES) for u in (0, 1)]

DEFAULT_PUNCTURE = 0xAAAA
CRC_POLY = 0x1021
CRC_BITS = 16


def rsc_encode(bits):
    """Encode and terminate: (systematic, parity) lists of len(bits) + 3."""
    state = 0
    systematic = []
    parity = []
    for bit in bits:
        state, p = _step(state, bit & 1)
        systematic.append(bit & 1)
        parity.append(p)
    for _ in range(TAIL_STEPS):
        bit = TAIL_INPUT[state]
        state, p = _step(state, bit)
        systematic.append(bit)
        parity.append(p)
    assert state == 0
    return systematic, parity


def parity_source(puncture, k):
    """1 when step k carries the parity of code 1, 2 for code 2."""
    return 2 if (puncture >> (k % 16)) & 1 else 1


def interleave(bits, permutation):
    """u(pi(k)) for k = 0 .. K-1."""
    return [bits[permutation[k]] for k in range(len(bits))]


def turbo_encode(info, permutation, puncture=DEFAULT_PUNCTURE):
    """Coded stream of 2K + 12 bits in transmission order."""
    size = len(info)
    systematic1, parity1 = rsc_encode(info)
    systematic2, parity2 = rsc_encode(interleave(info, permutation))
    stream = []
    for k in range(size):
        stream.append(systematic1[k])
        if parity_source(puncture, k) == 1:
            stream.append(parity1[k])
        else:
            stream.append(parity2[k])
    for k in range(size, size + TAIL_STEPS):
        stream.append(systematic1[k])
        stream.append(parity1[k])
    for k in range(size, size + TAIL_STEPS):
        stream.append(systematic2[k])
        stream.append(parity2[k])
    return stream


def stream_length(size):
    return 2 * size + 4 * TAIL_STEPS


def systematic_position(code, k, size):
    """Stream bit of the systematic LLR of step k, or None (code 2, k < K)."""
    if code == 1:
        return 2 * k
    if k < size:
        return None
    return 2 * k + 2 * TAIL_STEPS


def parity_position(code, k, size, puncture):
    """Stream bit of the parity LLR of step k, or None when punctured."""
    if k >= size:
        return systematic_position(code, k, size) + 1
    if parity_source(puncture, k) != code:
        return None
    return 2 * k + 1


def data_symbols(size, modulation):
    """Nd: K + 6 for QPSK (0), K/2 + 3 for 16-APSK (1)."""
    if modulation:
        return size // 2 + 3
    return size + 6


def bits_per_symbol(modulation):
    return 4 if modulation else 2


def crc16(bits):
    """CRC-16 register after the bits, MSB first, initial value 0."""
    register = 0
    for bit in bits:
        top = ((register >> 15) & 1) ^ (bit & 1)
        register = (register << 1) & 0xFFFF
        if top:
            register ^= CRC_POLY
    return register


def crc_append(payload):
    """The payload followed by its 16 CRC bits, MSB first."""
    value = crc16(payload)
    return list(payload) + [(value >> (15 - i)) & 1 for i in range(CRC_BITS)]


def crc_remainder(block):
    """Remainder of the whole block; 0 for a block that passes."""
    return crc16(block)


def crc_ok(block):
    return crc_remainder(block) == 0


def power_mod(exponent):
    """x^exponent mod g(x), as a 16-bit polynomial."""
    value = 1
    for _ in range(exponent):
        top = (value >> 15) & 1
        value = (value << 1) & 0xFFFF
        if top:
            value ^= CRC_POLY
    return value


def multiply_mod(a, b):
    """Product of two 16-bit polynomials, reduced mod g(x)."""
    product = 0
    for i in range(16):
        if (b >> i) & 1:
            product ^= a << i
    return reduce_mod(product)


def reduce_mod(value):
    """Reduction of a polynomial of up to 31 bits mod g(x)."""
    for i in range(30, 15, -1):
        if (value >> i) & 1:
            value ^= (CRC_POLY | 0x10000) << (i - 16)
    return value & 0xFFFF
