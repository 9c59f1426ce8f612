"""The whole block: input words in, output words out."""

from . import detector, estimator, demapper
from .framing import Framing
from .output import status_word, slot_words
from .turbo import LoopMemories, decode_burst

PREAMBLE_SYMBOLS = 32


def _sample_words(samples):
    return [((q & 0xFFF) << 12) | (i & 0xFFF) for i, q in samples]


def _siso():
    from . import siso
    return siso.decode_half


class SlotDetails:
    """What the loop did with one slot, for tests."""

    def __init__(self, channel, detection, snr, burst, words):
        self.channel = channel
        self.detection = detection
        self.snr = snr
        self.burst = burst
        self.words = words

    @property
    def iterations(self):
        return self.burst.iterations if self.burst else 0

    @property
    def outcome(self):
        return self.words[-1][0] & 7


class Receiver:
    """Block model. Words are the accepted input words, in order."""

    def __init__(self, lanes=4, siso=None):
        self.lanes = lanes
        self.framing = Framing(lanes)
        self.memories = LoopMemories()
        self.siso = siso
        self.slots = []
        self._outputs = []

    def reset(self):
        """Block reset: input side back to defaults, memories kept."""
        self.framing.reset()

    def word(self, tdata, tuser, tlast):
        record = self.framing.word(tdata, tuser, tlast)
        if record is not None:
            self._decode_slot(record)

    def outputs(self):
        return list(self._outputs)

    def _decode_slot(self, slot):
        config = slot.config
        samples = _sample_words(slot.samples)
        detection = detector.detect(slot.samples, slot.length, slot.energy,
                                    slot.flags, config, self.lanes)
        config_error = (slot.flags >> 2) & 1
        burst = None
        snr = 0
        if detection["found"]:
            estimate = estimator.estimate(samples, detection["offset"],
                                          detection["freq"], detection["rate"],
                                          config["cfg_pilot"],
                                          config["cfg_modulation"],
                                          config["cfg_block_length"])
            snr = estimate.snr
            symbols = {}

            def demap(n, word, enable):
                if n not in symbols:
                    symbols[n] = estimator.symbol(estimate, samples,
                                                  PREAMBLE_SYMBOLS + n)
                real, imag = symbols[n]
                return demapper.demap(real, imag, word,
                                      config["cfg_modulation"],
                                      config["cfg_ring_ratio"], enable)

            burst = decode_burst(config["cfg_block_length"],
                                 config["cfg_modulation"],
                                 config["cfg_puncture"],
                                 config["cfg_iterations"],
                                 slot.table, demap, self.siso or _siso(),
                                 self.memories)
            status = status_word(int(burst.passed), config_error,
                                 burst.iterations, detection["freq_index"],
                                 detection["rate_index"], detection["offset"],
                                 snr)
            words = slot_words(slot.channel, status, burst.decisions)
        else:
            status = status_word(detection["outcome"], config_error, 0,
                                 detection["freq_index"],
                                 detection["rate_index"], detection["offset"],
                                 0)
            words = slot_words(slot.channel, status)
        self.slots.append(SlotDetails(slot.channel, detection, snr, burst,
                                      words))
        self._outputs.extend(words)
