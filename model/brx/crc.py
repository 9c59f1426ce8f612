"""CRC-16 check of a code-2 half, by position terms as the hardware forms them."""

from .code import power_mod, reduce_mod

# x^(32a) mod g(x) and x^b mod g(x) for a, b = 0 .. 31
HIGH_TERMS = [power_mod(32 * a) for a in range(32)]
LOW_TERMS = [power_mod(b) for b in range(32)]


def carryless_product(a, b):
    """GF(2) product of two 16-bit polynomials, 31 bits, unreduced."""
    product = 0
    for i in range(16):
        if (b >> i) & 1:
            product ^= a << i
    return product


def position_term(size, position):
    """x^(K-1-j) mod g(x) for the decision at block position j.

    The exponent is formed in 10 bits, as in the hardware, so a position
    at or past K wraps instead of failing."""
    exponent = (size - 1 - position) & 0x3FF
    return reduce_mod(carryless_product(HIGH_TERMS[exponent >> 5],
                                        LOW_TERMS[exponent & 31]))


class CrcAccumulator:
    """XOR sum of the terms of every decision that is 1."""

    def __init__(self, size):
        self.size = size
        self.remainder = 0

    def add(self, position, hard):
        if hard:
            self.remainder ^= position_term(self.size, position)

    def passed(self):
        return self.remainder == 0
