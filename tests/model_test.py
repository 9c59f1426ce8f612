#!/usr/bin/env python3
"""Self-test of the block model: code, CRC and whole-receiver decoding."""

import os
import random
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from brx import code, crc, transmitter, turbo  # noqa: E402
from brx.receiver import Receiver  # noqa: E402

passed = 0
failed = 0

# A deliberate fault in one expected value, to see the checks fail
FAULT = "--fault" in sys.argv

# A model that leaves the tail symbols' feedback words as it finds them, to
# see the stale feedback check fail
STALE_TAIL = "--stale-tail" in sys.argv


def check(condition, name):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL", name)


# code

def test_code(rng):
    for size in (32, 40, 512, 922, 960):
        bits = [rng.getrandbits(1) for _ in range(size)]
        systematic, parity = code.rsc_encode(bits)
        check(systematic[:size] == bits and len(parity) == size + 3, "encoder length %d" % size)
        state = 0
        for bit in systematic:
            state = code.NEXT_STATE[state][bit]
        check(state == 0, "termination %d" % size)
        block = code.crc_append(bits[:size - 16])
        check(code.crc_ok(block), "crc of an appended block %d" % size)
        flipped = list(block)
        flipped[rng.randrange(size)] ^= 1
        check(not code.crc_ok(flipped), "crc of a flipped block %d" % size)
        permutation = list(range(size))
        rng.shuffle(permutation)
        check(len(code.turbo_encode(block, permutation)) == 2 * size + 12, "stream length %d" % size)

        # position terms in interleaved order agree with the serial CRC
        for candidate in (block, flipped):
            accumulator = crc.CrcAccumulator(size)
            for k in range(size):
                accumulator.add(permutation[k], candidate[permutation[k]])
            check(accumulator.passed() == code.crc_ok(candidate), "position terms %d" % size)


# whole receiver

def settings_packets(settings, limit):
    words = []
    words += transmitter.pilot_packet(settings.pilot)
    words += transmitter.format_packet(settings.modulation, settings.ring_ratio, settings.length)
    words += transmitter.puncture_packet(settings.puncture)
    words += transmitter.permutation_packet(settings.permutation[:settings.length])
    words += transmitter.iterations_packet(limit)
    words += transmitter.grid_packet(freq_bins=1, rate_bins=1, detect_threshold=0,
                                     empty_threshold=5000)
    return words


def make_settings(rng, modulation, length):
    settings = transmitter.Settings()
    settings.pilot = transmitter.random_pilot(rng)
    settings.modulation = modulation
    settings.length = length
    settings.puncture = rng.choice((0xAAAA, 0x5555, 0xAAAA, 0x1234))
    settings.permutation = transmitter.random_permutation(rng, length) + [None] * (1024 - length)
    return settings


def run(words, feedback=None):
    receiver = Receiver(lanes=4)
    if feedback is not None:
        receiver.memories.feedback = list(feedback)
    for tdata, tuser, tlast in words:
        receiver.word(tdata, tuser, tlast)
    return receiver


def check_burst(receiver, index, burst, expect_pass, name):
    details = receiver.slots[index]
    words = details.words
    status = words[-1][0]
    check(details.outcome == (1 if expect_pass else 0), name + ": outcome")
    check(status & 7 == details.outcome, name + ": status outcome")
    check((status >> 4) & 15 == details.iterations, name + ": status iterations")
    check(all(w[3] == burst.channel_id for w in words), name + ": tid")
    check(words[-1][1:3] == (1, 1) and all(w[1:3] == (0, 0) for w in words[:-1]),
          name + ": tuser and tlast")
    data = [w[0] for w in words[:-1]]
    expected = burst.data_words()
    if FAULT:
        expected[0] ^= 1
    if expect_pass:
        check(data == expected, name + ": decoded bits")
    return details


def test_receiver(rng):
    # noiseless QPSK, smallest and largest block: one iteration
    for length in (32, 922):
        settings = make_settings(rng, transmitter.QPSK, length)
        burst = transmitter.Burst(settings, rng, gain=500.0, sigma=0.0, channel_id=7)
        receiver = run(settings_packets(settings, 4) + burst.words())
        details = check_burst(receiver, 0, burst, True, "qpsk noiseless %d" % length)
        check(details.iterations == 1, "qpsk noiseless %d: one iteration" % length)

    # noiseless 16-APSK at K = 960
    settings = make_settings(rng, transmitter.APSK16, 960)
    burst = transmitter.Burst(settings, rng, gain=500.0, sigma=0.0, channel_id=9)
    receiver = run(settings_packets(settings, 4) + burst.words())
    details = check_burst(receiver, 0, burst, True, "apsk noiseless 960")
    check(details.iterations == 1, "apsk noiseless 960: one iteration")

    # moderate noise, iteration limit 8: decoded, stopped early
    for modulation, length, sigma in ((transmitter.QPSK, 922, 400.0), (transmitter.APSK16, 960, 350.0)):
        settings = make_settings(rng, modulation, length)
        burst = transmitter.Burst(settings, rng, gain=500.0, sigma=sigma, offset=rng.randint(-16, 16),
                                  channel_id=rng.randrange(256))
        start = time.time()
        receiver = run(settings_packets(settings, 8) + burst.words())
        seconds = time.time() - start
        name = "noisy %s %d" % ("apsk" if modulation else "qpsk", length)
        details = check_burst(receiver, 0, burst, True, name)
        check(1 < details.iterations < 8, name + ": early stop after more than one iteration")
        check(details.detection["offset"] == burst.offset + 16, name + ": timing offset")
        print("%s: %d iterations, %.1f s" % (name, details.iterations, seconds))

    # the largest burst with eight iterations, for the model's speed
    settings = make_settings(rng, transmitter.APSK16, 960)
    burst = transmitter.Burst(settings, rng, gain=500.0, sigma=350.0, crc_error=True, channel_id=5)
    start = time.time()
    receiver = run(settings_packets(settings, 8) + burst.words())
    seconds = time.time() - start
    details = check_burst(receiver, 0, burst, False, "apsk 960 eight iterations")
    check(details.iterations == 8, "apsk 960 eight iterations: runs to the limit")
    check(seconds < 20.0, "apsk 960 eight iterations: model time")
    print("apsk 960, 8 iterations: %.1f s" % seconds)

    # a block that can never pass runs to the limit and reports a fail
    settings = make_settings(rng, transmitter.QPSK, 200)
    burst = transmitter.Burst(settings, rng, gain=500.0, sigma=0.0, crc_error=True, channel_id=3)
    receiver = run(settings_packets(settings, 5) + burst.words())
    details = check_burst(receiver, 0, burst, False, "crc error")
    check(details.iterations == 5, "crc error: runs to the limit")
    check(len(details.words) == (200 + 31) // 32 + 1, "crc error: data words sent")

    # empty and short slots give a status word alone
    settings = make_settings(rng, transmitter.QPSK, 64)
    quiet = transmitter.slot_words(transmitter.noise_samples(rng, 1.0, 1024), 11)
    short = transmitter.slot_words(transmitter.noise_samples(rng, 100.0, 40), 12)
    receiver = run(settings_packets(settings, 4) + quiet + short)
    outputs = receiver.outputs()
    check(len(outputs) == 2, "empty and short: two words")
    check(outputs[0][0] & 7 == 2 and outputs[0][3] == 11, "empty slot status")
    check(outputs[1][0] & 7 == 4 and outputs[1][3] == 12, "short slot status")
    check(outputs[0][0] >> 4 == 0 and outputs[1][0] >> 4 == 0, "no fields without a search")


def test_stale_feedback(rng):
    """A 16-APSK burst at K = 800 gives the same words and the same inputs
    to every half from a zeroed feedback bank as from one full of +127 and
    -127, so no half uses a priori values that it did not write itself.
    Code 2 owns both parity bits of every other symbol, so that a parity-2
    byte left in the bank would reach the other one's LLR."""
    if STALE_TAIL:
        turbo.clear_tail_feedback = lambda memories, size: None
    settings = make_settings(rng, transmitter.APSK16, 800)
    settings.puncture = 0xCCCC
    burst = transmitter.Burst(settings, rng, gain=300.0, sigma=225.0, offset=rng.randint(-16, 16),
                              channel_id=151)
    words = settings_packets(settings, 8) + burst.words()
    filled = [0x81818181 if n & 1 else 0x7F7F7F7F for n in range(turbo.MEMORY_WORDS)]
    zeroed = run(words)
    stale = run(words, filled)
    details = check_burst(zeroed, 0, burst, True, "stale feedback 800")
    check(details.iterations > 1, "stale feedback 800: more than one iteration")
    check(stale.outputs() == zeroed.outputs(), "stale feedback 800: same words from a filled bank")
    check([half.inputs for half in stale.slots[0].burst.halves]
          == [half.inputs for half in details.burst.halves],
          "stale feedback 800: same half inputs from a filled bank")


def main():
    rng = random.Random(int(os.environ.get("SEED", "11")))
    test_code(rng)
    test_receiver(rng)
    test_stale_feedback(rng)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
