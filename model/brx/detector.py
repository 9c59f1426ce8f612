"""Burst detector: slot tests and the pilot correlation search."""

from .fixed import wrap

PILOT_SYMBOLS = 32
SEGMENT_SYMBOLS = 8
OFFSETS = 33
ROUND_CYCLES = OFFSETS * PILOT_SYMBOLS
NOMINAL_START = 16
SHORT_LENGTH = 64

OUTCOME_FOUND = 0
OUTCOME_EMPTY = 2
OUTCOME_BELOW_THRESHOLD = 3
OUTCOME_SHORT = 4
OUTCOME_OVERLENGTH = 5
OUTCOME_FRAMING = 6

# round(31 * cos((k + 0.5) * pi / 32)) for k = 0..15
TABLE = (31, 31, 30, 29, 28, 27, 25, 23, 21, 18, 16, 13, 10, 8, 5, 2)

# Weight of a window's sample magnitude sum against its metric. The best
# metric of a window of data or noise is 16 to 19 times its magnitude sum
# from one hypothesis to 32, so subtracting 16 times the sum leaves such
# windows near zero whatever their amplitude. A power of two keeps it a shift.
ENERGY_WEIGHT = 16

# cycles after the last read that the lane pipeline, the per-lane
# comparison and the frequency and rate resolution take, less the lanes
SEARCH_TAIL = 17


def hmax(lanes):
    """Largest search grid that the lane count allows."""
    return 32 if lanes in (2, 4) else 30


def hypothesis(index, config):
    """Bins, frequency and rate of hypothesis `index` of the grid."""
    bins = config["cfg_freq_bins"]
    freq_bin = index % bins
    rate_bin = index // bins
    freq = wrap(config["cfg_freq_start"] + freq_bin * config["cfg_freq_step"], 16)
    rate = wrap(config["cfg_rate_start"] + rate_bin * config["cfg_rate_step"], 16)
    return freq_bin, rate_bin, freq, rate


def nco_phase(freq, rate, symbol):
    """Phase of pilot symbol `symbol` in units of 2^-24 cycle, 24 bits."""
    freq = wrap(freq, 16)
    rate = wrap(rate, 16)
    phase = freq * 256 * symbol + rate * (symbol * (symbol - 1) // 2)
    return phase & 0xFFFFFF


def pilot_quadrant(pilot, symbol):
    """Quadrant of pilot symbol `symbol`: 0 for 1+j, 1 for -1+j, 2 for -1-j, 3 for 1-j."""
    bits = (pilot >> (2 * symbol)) & 3
    return (0, 1, 3, 2)[bits]


def derotation_angles(freq, rate, pilot):
    """6-bit derotation angle of each pilot symbol, in units of 1/64 cycle."""
    angles = []
    for symbol in range(PILOT_SYMBOLS):
        rotation = 2 * pilot_quadrant(pilot, symbol) + (symbol & 1)
        angles.append(((nco_phase(freq, rate, symbol) >> 18) + 8 * rotation) & 63)
    return angles


def derotate(i, q, angle):
    """Sample times the conjugate of the table's unit vector at `angle`, times 31."""
    k = angle & 15
    cosine = TABLE[k]
    sine = TABLE[15 - k]
    u = i * cosine + q * sine
    v = q * cosine - i * sine
    quadrant = angle >> 4
    if quadrant == 0:
        return u, v
    if quadrant == 1:
        return v, -u
    if quadrant == 2:
        return -u, -v
    return -v, u


def magnitude(re, im):
    """max(|re|, |im|) + min(|re|, |im|) / 2, truncated."""
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def lane_metric(samples, angles, offset_index):
    """Metric of one hypothesis at timing offset `offset_index` - 16."""
    metric = 0
    for segment in range(PILOT_SYMBOLS // SEGMENT_SYMBOLS):
        re = 0
        im = 0
        for step in range(SEGMENT_SYMBOLS):
            symbol = segment * SEGMENT_SYMBOLS + step
            i, q = samples[offset_index + symbol]
            d_re, d_im = derotate(i, q, angles[symbol])
            re += d_re
            im += d_im
        metric += magnitude(re, im)
    return metric


def search_cycles(hypotheses, lanes):
    """Cycles from detect_start to detect_done for a searched slot."""
    rounds = -(-hypotheses // lanes)
    return rounds * ROUND_CYCLES + 2 * lanes + SEARCH_TAIL


def metric_table(samples, length, config):
    """metric[h][t] for every hypothesis h and offset index t (0..32)."""
    window = [samples[a] if a < length else (0, 0)
              for a in range(PILOT_SYMBOLS + OFFSETS - 1)]
    count = config["cfg_freq_bins"] * config["cfg_rate_bins"]
    table = []
    for index in range(count):
        _, _, freq, rate = hypothesis(index, config)
        angles = derotation_angles(freq, rate, config["cfg_pilot"])
        table.append([lane_metric(window, angles, t) for t in range(OFFSETS)])
    return table


def window_energies(samples, length):
    """Sample magnitude sum of the window at every offset index (0..32)."""
    window = [samples[a] if a < length else (0, 0)
              for a in range(PILOT_SYMBOLS + OFFSETS - 1)]
    return [sum(magnitude(i, q) for i, q in window[t:t + PILOT_SYMBOLS])
            for t in range(OFFSETS)]


def slot_outcome(length, energy, flags, config):
    """Outcome of the tests made before a search, or None when the slot is searched."""
    if flags & 1:
        return OUTCOME_OVERLENGTH
    if flags & 2:
        return OUTCOME_FRAMING
    if length < SHORT_LENGTH:
        return OUTCOME_SHORT
    if energy < config["cfg_empty_threshold"]:
        return OUTCOME_EMPTY
    return None


def detect(samples, length, energy, flags, config, lanes=4):
    """Detector results for one captured slot.

    `samples` holds (i, q) per bank address, `config` the slot's snapshot
    with the cfg_* names. The result holds the detect_* outputs (freq and
    rate as 16-bit patterns, as on the ports), the best metric (None when not
    searched) and the cycles from detect_start to detect_done.
    """
    result = {
        "found": 0, "outcome": 0, "offset": 0, "freq_index": 0,
        "rate_index": 0, "freq": 0, "rate": 0, "metric": None, "score": None, "cycles": 1,
    }
    outcome = slot_outcome(length, energy, flags, config)
    if outcome is not None:
        result["outcome"] = outcome
        return result

    # The choice goes by score, the metric less the weighted magnitude sum,
    # to keep 16-APSK data after the pilot from outscoring it. The threshold
    # still applies to the chosen window's metric. Ties go to the lowest
    # hypothesis index, then the lowest offset.
    table = metric_table(samples, length, config)
    energies = window_energies(samples, length)
    best = None
    for index, metrics in enumerate(table):
        for offset_index, metric in enumerate(metrics):
            score = metric - ENERGY_WEIGHT * energies[offset_index]
            if best is None or score > best[0]:
                best = (score, metric, index, offset_index)
    score, metric, index, offset_index = best
    freq_bin, rate_bin, freq, rate = hypothesis(index, config)
    found = int(metric >= config["cfg_detect_threshold"])
    result.update({
        "found": found,
        "outcome": OUTCOME_FOUND if found else OUTCOME_BELOW_THRESHOLD,
        "offset": offset_index,
        "freq_index": freq_bin,
        "rate_index": rate_bin,
        "freq": freq & 0xFFFF,
        "rate": rate & 0xFFFF,
        "metric": metric,
        "score": score,
        "cycles": search_cycles(len(table), lanes),
    })
    return result
