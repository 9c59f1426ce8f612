"""Integer helpers shared by the unit models."""


def saturate(value, bits):
    """Clamp to the signed range of a two's-complement word of `bits` bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    """Two's-complement wrap-around to `bits` bits, as a signed integer."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    """The bit pattern of a signed value, as an unsigned integer."""
    return value & ((1 << bits) - 1)


def from_unsigned(value, bits):
    """The signed value of a `bits`-bit pattern."""
    return wrap(value, bits)
