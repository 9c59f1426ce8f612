"""Output words of one slot: decoded bits, then the status word."""

OUTCOME_CRC_FAIL = 0
OUTCOME_CRC_PASS = 1
OUTCOME_EMPTY = 2
OUTCOME_BELOW_THRESHOLD = 3
OUTCOME_SHORT = 4
OUTCOME_OVERLENGTH = 5
OUTCOME_FRAMING = 6


def status_word(outcome, config_error, iterations, freq_index, rate_index,
                offset, snr):
    return ((outcome & 7)
            | (config_error & 1) << 3
            | (iterations & 0xF) << 4
            | (freq_index & 0x1F) << 8
            | (rate_index & 0x1F) << 13
            | (offset & 0x3F) << 18
            | (snr & 0xFF) << 24)


def pack_decisions(decisions):
    """32 decisions a word, bit b of word w = decision 32w + b."""
    words = []
    for base in range(0, len(decisions), 32):
        value = 0
        for b, bit in enumerate(decisions[base:base + 32]):
            value |= (bit & 1) << b
        words.append(value)
    return words


def slot_words(channel, status, decisions=None):
    """(tdata, tuser, tlast, tid) of every word the slot gives."""
    words = []
    if decisions is not None:
        for value in pack_decisions(decisions):
            words.append((value, 0, 0, channel))
    words.append((status, 1, 1, channel))
    return words
