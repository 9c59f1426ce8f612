"""Test transmitter: packets, coded bursts and the channel in front of the block."""

import math

from . import code
from .estimator import block_thresholds

# Packet opcodes
PILOT = 1
GRID = 2
FORMAT = 3
PUNCTURE = 4
PERMUTATION = 5
ITERATIONS = 6

QPSK = 0
APSK16 = 1

SLOT_SAMPLES = 1024
NOMINAL_START = 16


# Word helpers
def sample_word(i, q, channel):
    return ((channel & 0xFF) << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF)


def information_block(rng, length, crc_error=False):
    """length random bits whose last 16 are the CRC of the others.

    With crc_error the first CRC bit is inverted, so that the block can never
    pass and decoding always runs up to the iteration limit.
    """
    block = code.crc_append([rng.getrandbits(1) for _ in range(length - 16)])
    if crc_error:
        block[length - 16] ^= 1
    return block


# Modulation
ROTATION = complex(math.cos(math.pi / 4), math.sin(math.pi / 4))


def pilot_point(pilot, m, n):
    s0 = (pilot >> (2 * m)) & 1
    s1 = (pilot >> (2 * m + 1)) & 1
    point = complex(1 - 2 * s0, 1 - 2 * s1)
    if n & 1:
        point *= ROTATION
    return point


def apsk_point(b0, b1, b2, b3, ring_ratio):
    ring = (b3 << 1) | b2
    if ring == 3:
        radius, angle = 1.0, 45.0
    else:
        radius = ring_ratio / 32.0
        angle = {0: 45.0, 1: 15.0, 2: 75.0}[ring]
    theta = math.radians(angle)
    re = radius * math.cos(theta)
    im = radius * math.sin(theta)
    if b0:
        re = -re
    if b1:
        im = -im
    return complex(re, im)


def modulate(stream, pilot, modulation, ring_ratio):
    """Burst symbols 0 .. 63 + Nd: the preamble, then the data with 8-symbol pilot blocks."""
    if modulation == QPSK:
        count = len(stream) // 2
    else:
        count = len(stream) // 4
    thresholds = block_thresholds(count)
    symbols = [pilot_point(pilot, m, m) for m in range(32)]

    def pilot_block(block):
        for m in range(8):
            symbols.append(pilot_point(pilot, 8 * block + m, len(symbols)))

    for d in range(count):
        for block, threshold in enumerate(thresholds):
            if d == threshold:
                pilot_block(block)
        n = len(symbols)
        if modulation == QPSK:
            b0, b1 = stream[2 * d], stream[2 * d + 1]
            point = complex(1 - 2 * b0, 1 - 2 * b1)
            if n & 1:
                point *= ROTATION
        else:
            point = apsk_point(*stream[4 * d:4 * d + 4], ring_ratio)
        symbols.append(point)
    for block, threshold in enumerate(thresholds):
        if threshold >= count:
            pilot_block(block)
    pilot_block(3)
    return symbols


# Channel
def quantize(value):
    return max(-2048, min(2047, math.floor(value + 0.5)))


def channel(symbols, rng, gain, freq=0, rate=0, offset=0, sigma=0.0,
            length=SLOT_SAMPLES):
    """Slot samples (i, q): burst at sample 16 + offset, rotated and noisy.

    freq is in 2^-16 cycle per symbol, rate in 2^-24 cycle per symbol^2,
    gain a complex amplitude in LSBs.
    """
    f = freq / 65536.0
    r = rate / 16777216.0
    start = NOMINAL_START + offset
    samples = []
    for address in range(length):
        n = address - start
        value = complex(0.0, 0.0)
        if 0 <= n < len(symbols):
            phase = 2.0 * math.pi * (f * n + r * n * (n - 1) / 2.0)
            value = gain * symbols[n] * complex(math.cos(phase), math.sin(phase))
        if sigma:
            value += complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
        samples.append((quantize(value.real), quantize(value.imag)))
    return samples


def energy(samples):
    return min(sum(abs(i) + abs(q) for i, q in samples), (1 << 24) - 1)


def noise_samples(rng, sigma, length=SLOT_SAMPLES):
    return channel([], rng, 0, sigma=sigma, length=length)


def trim_energy(samples, target):
    """Lower the energy of a slot to exactly target by shrinking samples."""
    samples = list(samples)
    excess = energy(samples) - target
    assert excess >= 0
    index = len(samples) - 1
    while excess > 0:
        i, q = samples[index]
        step = min(abs(i), excess)
        i -= step if i > 0 else -step
        excess -= step
        step = min(abs(q), excess)
        q -= step if q > 0 else -step
        excess -= step
        samples[index] = (i, q)
        index -= 1
    return samples


def slot_words(samples, channel_id):
    """(tdata, tuser, tlast) of a slot."""
    words = [(sample_word(i, q, channel_id), 0, 0) for i, q in samples]
    if words:
        tdata, _, _ = words[-1]
        words[-1] = (tdata, 0, 1)
    return words


# Configuration packets
def packet(opcode, payload, count=None, marker=0xC, reserved=0):
    """Header and payload words, tlast on the last one."""
    if count is None:
        count = len(payload)
    header = (marker << 28) | ((opcode & 0xF) << 24) | ((reserved & 0xFF) << 16) | (count & 0xFFFF)
    words = [header] + list(payload)
    return [(tdata, 1, int(index == len(words) - 1)) for index, tdata in enumerate(words)]


def pilot_packet(pilot):
    return packet(PILOT, [pilot & 0xFFFFFFFF, (pilot >> 32) & 0xFFFFFFFF])


def grid_packet(freq_start=0, freq_step=0, rate_start=0, rate_step=0,
                freq_bins=1, rate_bins=1, detect_threshold=0, empty_threshold=0):
    return packet(GRID, [
        ((freq_step & 0xFFFF) << 16) | (freq_start & 0xFFFF),
        ((rate_step & 0xFFFF) << 16) | (rate_start & 0xFFFF),
        ((rate_bins & 0x3F) << 8) | (freq_bins & 0x3F),
        detect_threshold & 0xFFFFFF,
        empty_threshold & 0xFFFFFF,
    ])


def format_packet(modulation=QPSK, ring_ratio=84, length=922):
    return packet(FORMAT, [((length & 0x3FF) << 16) | ((ring_ratio & 0xFF) << 8) | (modulation & 1)])


def puncture_packet(pattern=0xAAAA):
    return packet(PUNCTURE, [pattern & 0xFFFF])


def permutation_packet(permutation):
    entries = list(permutation)
    if len(entries) & 1:
        entries.append(0)
    payload = [(entries[2 * w + 1] << 16) | entries[2 * w] for w in range(len(entries) // 2)]
    return packet(PERMUTATION, payload)


def iterations_packet(limit):
    return packet(ITERATIONS, [limit & 0xF])


def random_permutation(rng, length):
    table = list(range(length))
    rng.shuffle(table)
    return table


def random_pilot(rng):
    return rng.getrandbits(64)


# Settings as the channelizer sets them
class Settings:
    def __init__(self):
        self.pilot = 0
        self.modulation = QPSK
        self.ring_ratio = 84
        self.length = 922
        self.puncture = 0xAAAA
        self.permutation = [None] * 1024
        self.freq_start = 0
        self.freq_step = 0
        self.rate_start = 0
        self.rate_step = 0
        self.freq_bins = 1
        self.rate_bins = 1

    def grid_point(self, freq_bin, rate_bin):
        """Frequency and rate of a grid point, 16-bit wrapped like the detector's."""
        freq = (self.freq_start + freq_bin * self.freq_step) & 0xFFFF
        rate = (self.rate_start + rate_bin * self.rate_step) & 0xFFFF
        return freq - ((freq & 0x8000) << 1), rate - ((rate & 0x8000) << 1)


class Burst:
    """One coded burst in its slot, with everything needed to check it."""

    def __init__(self, settings, rng, gain=400.0, freq_bin=0, rate_bin=0,
                 offset=0, sigma=40.0, channel_id=0, crc_error=False,
                 length=SLOT_SAMPLES):
        self.block = information_block(rng, settings.length, crc_error)
        permutation = settings.permutation[:settings.length]
        assert None not in permutation
        assert sorted(permutation) == list(range(settings.length))
        self.stream = code.turbo_encode(self.block, permutation, settings.puncture)
        self.symbols = modulate(self.stream, settings.pilot, settings.modulation,
                                settings.ring_ratio)
        self.freq, self.rate = settings.grid_point(freq_bin, rate_bin)
        self.freq_bin = freq_bin
        self.rate_bin = rate_bin
        self.offset = offset
        assert NOMINAL_START + offset + len(self.symbols) <= length
        self.samples = channel(self.symbols, rng, gain, self.freq, self.rate,
                               offset, sigma, length)
        self.channel_id = channel_id

    def words(self):
        return slot_words(self.samples, self.channel_id)

    def data_words(self):
        """Expected decoded data words when every bit is right."""
        words = []
        for w in range((len(self.block) + 31) // 32):
            value = 0
            for b, bit in enumerate(self.block[32 * w:32 * w + 32]):
                value |= bit << b
            words.append(value)
        return words
