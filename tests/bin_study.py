#!/usr/bin/env python3
"""Burst losses with the detector choosing the bin, against the nearest bin handed to the estimator."""

import argparse
import math
import multiprocessing
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from brx import demapper, detector, estimator, siso, transmitter, turbo  # noqa: E402
from brx.fixed import wrap  # noqa: E402
from brx.receiver import Receiver  # noqa: E402
import rate_study  # noqa: E402

PROCESSES = 4
LANES = 4
CHANNEL = 5
NOMINAL_OFFSET = 16

# Largest legal grid for four lanes: 16 frequency bins 4,096 apart, which
# cover the whole cycle, and two rate bins 2 apart (span 2).
FREQ_STEP = 4096
FREQ_BINS = 16
RATE_STEP = 2
RATE_BINS = 2

# (rate study row, seed table of the rate study, bursts a position)
ROWS = [
    (0, "frequency", 600),
    (1, "rate", 300),
    (2, "rate", 300),
    (3, "rate", 300),
]

# (name, residual frequency, residual rate); the residual is the distance from the nearest bin
POSITIONS = [
    ("centre", 0, 0),
    ("freq midway", FREQ_STEP // 2, 0),
    ("rate midway", 0, RATE_STEP // 2),
    ("both midway", FREQ_STEP // 2, RATE_STEP // 2),
]

NOISE_SLOTS = 400
ALPHA = 0.05
Z95 = 1.959964


# Statistics
def wilson(count, total):
    if total == 0:
        return 0.0, 1.0
    p = count / total
    denominator = 1.0 + Z95 * Z95 / total
    centre = (p + Z95 * Z95 / (2 * total)) / denominator
    half = Z95 * math.sqrt(p * (1.0 - p) / total + Z95 * Z95 / (4 * total * total)) / denominator
    return max(0.0, centre - half), min(1.0, centre + half)


def binomial_tail(count, total):
    """P(X >= count) for X binomial(total, 1/2)."""
    return sum(math.comb(total, k) for k in range(count, total + 1)) / 2.0 ** total


# Grid and packets
def burst_seed(row_index, table, burst_index):
    offset = 100 if table == "frequency" else 0
    return rate_study.SEED * 1000003 + (row_index + offset) * 1000 + burst_index


def noise_seed(row_index, slot):
    return rate_study.SEED * 1000003 + (300 + row_index) * 1000 + slot


def grid(freq_centre, rate_low, threshold):
    return {
        "freq_start": wrap(freq_centre - (FREQ_BINS // 2) * FREQ_STEP, 16),
        "freq_step": FREQ_STEP,
        "rate_start": rate_low,
        "rate_step": RATE_STEP,
        "freq_bins": FREQ_BINS,
        "rate_bins": RATE_BINS,
        "detect_threshold": threshold,
        "empty_threshold": 0,
    }


def config(settings, pilot, modulation, length, puncture):
    values = dict(
        cfg_pilot=pilot, cfg_freq_start=settings["freq_start"], cfg_freq_step=settings["freq_step"],
        cfg_rate_start=settings["rate_start"], cfg_rate_step=settings["rate_step"],
        cfg_freq_bins=settings["freq_bins"], cfg_rate_bins=settings["rate_bins"],
        cfg_detect_threshold=settings["detect_threshold"], cfg_empty_threshold=settings["empty_threshold"],
        cfg_modulation=modulation, cfg_ring_ratio=rate_study.RING_RATIO, cfg_block_length=length,
        cfg_puncture=puncture, cfg_iterations=rate_study.ITERATION_LIMIT)
    return values


def packets(burst, settings, modulation, length, puncture):
    words = []
    words += transmitter.pilot_packet(burst["pilot"])
    words += transmitter.format_packet(modulation, rate_study.RING_RATIO, length)
    words += transmitter.puncture_packet(puncture)
    words += transmitter.permutation_packet(burst["permutation"])
    words += transmitter.iterations_packet(rate_study.ITERATION_LIMIT)
    words += transmitter.grid_packet(**settings)
    return words


def slot(burst):
    words = [((CHANNEL << 24) | word, 0, 0) for word in burst["words"]]
    words[-1] = (words[-1][0], 0, 1)
    return words


# Detection threshold
def noise_metric(task):
    """Best metric of one noise-only slot on the study grid."""
    _, row_index, slot_index = task
    try:
        _, modulation, length, puncture, esn0_db = rate_study.RATE_ROWS[row_index]
        rng = random.Random(noise_seed(row_index, slot_index))
        energy = 2.0 if modulation == transmitter.QPSK else (4.0 + 12.0 * (rate_study.RING_RATIO / 32.0) ** 2) / 16.0
        sigma = rate_study.GAIN * math.sqrt(energy / (2.0 * 10.0 ** (esn0_db / 10.0)))
        samples = transmitter.noise_samples(rng, sigma)
        settings = grid(rng.choice((-4096, 0, 4096)), rng.randint(-256, 254), 0)
        detection = detector.detect(samples, len(samples), transmitter.energy(samples), 0,
                                    config(settings, rng.getrandbits(64), modulation, length, puncture), LANES)
        return task, detection["metric"], None
    except Exception:
        return task, None, traceback.format_exc()


# Both arms on one burst
def nearest_decode(burst, freq, rate, modulation, length, puncture):
    result = estimator.estimate(burst["words"], NOMINAL_OFFSET, freq, rate, burst["pilot"], modulation, length)
    symbols = {}

    def demap(n, word, enable):
        if n not in symbols:
            symbols[n] = estimator.symbol(result, burst["words"], estimator.PILOT_SYMBOLS + n)
        real, imag = symbols[n]
        return demapper.demap(real, imag, word, modulation, rate_study.RING_RATIO, enable)

    return turbo.decode_burst(length, modulation, puncture, rate_study.ITERATION_LIMIT, burst["permutation"],
                              demap, siso.decode_half, turbo.LoopMemories())


def nearest_hypothesis(burst):
    return burst["freq_hypothesis"], burst["rate_hypothesis"]


def run_burst(task):
    """Detector arm through the block model, nearest arm through the estimator and decoder alone."""
    row_index, table, burst_index, position, threshold = task
    try:
        _, modulation, length, puncture, esn0_db = rate_study.RATE_ROWS[row_index]
        _, freq_residual, rate_residual = POSITIONS[position]
        seed = burst_seed(row_index, table, burst_index)

        # sides of the neighbouring bins, drawn as the rate study draws its residual signs
        probe = rate_study.make_burst(random.Random(seed), modulation, length, puncture, esn0_db, 1, 1)
        freq_side = probe["freq"] - probe["freq_hypothesis"]
        rate_side = probe["rate"] - probe["rate_hypothesis"]
        burst = rate_study.make_burst(random.Random(seed), modulation, length, puncture, esn0_db,
                                      freq_residual, rate_residual)
        rate_low = min(burst["rate_hypothesis"], burst["rate_hypothesis"] + RATE_STEP * rate_side)
        settings = grid(burst["freq_hypothesis"], rate_low, threshold)

        # detector arm
        receiver = Receiver(lanes=LANES)
        for tdata, tuser, tlast in packets(burst, settings, modulation, length, puncture) + slot(burst):
            receiver.word(tdata, tuser, tlast)
        if len(receiver.slots) != 1:
            raise RuntimeError("%d slot records" % len(receiver.slots))
        details = receiver.slots[0]
        snapshot = receiver.framing.live
        if (details.words[-1][0] >> 3) & 1 or snapshot["cfg_freq_bins"] != FREQ_BINS \
                or snapshot["cfg_rate_bins"] != RATE_BINS:
            raise RuntimeError("grid packet refused")
        detection = details.detection
        found = bool(detection["found"])
        detector_pass = found and details.burst.passed
        detector_wrong = detector_pass and details.burst.decisions != burst["block"]
        picked = (wrap(detection["freq"], 16), wrap(detection["rate"], 16), detection["offset"])

        # nearest arm
        freq, rate = nearest_hypothesis(burst)
        outcome = nearest_decode(burst, freq, rate, modulation, length, puncture)
        nearest_pass = outcome.passed
        nearest_wrong = nearest_pass and outcome.decisions != burst["block"]

        # the arms must agree exactly whenever the detector picks the nearest arm's hypothesis
        same = picked == (wrap(freq, 16), wrap(rate, 16), NOMINAL_OFFSET)
        if same and found and (details.burst.passed != nearest_pass
                               or details.burst.decisions != outcome.decisions):
            raise RuntimeError("arms differ on the same hypothesis")

        record = {
            "found": found, "metric": detection["metric"],
            "detector_pass": detector_pass, "detector_wrong": detector_wrong,
            "nearest_pass": nearest_pass, "nearest_wrong": nearest_wrong,
            "picked": picked, "same": same,
            "freq_error": wrap(picked[0] - burst["freq"], 16),
            "rate_error": picked[1] - burst["rate"],
            "nearest_freq_error": wrap(freq - burst["freq"], 16),
            "nearest_rate_error": rate - burst["rate"],
            "truth": (burst["freq"], burst["rate"]),
        }
        return task, record, None
    except Exception:
        return task, None, traceback.format_exc()


# Tables
def pick_class(record):
    freq_error = abs(record["freq_error"])
    if record["picked"][2] != NOMINAL_OFFSET:
        return "offset"
    if freq_error > abs(record["nearest_freq_error"]):
        return "far"
    if record["same"]:
        return "same"
    if abs(record["rate_error"]) > abs(record["nearest_rate_error"]):
        return "rate"
    return "tied"


def cell_lines(records):
    bursts = len(records)
    missed = sum(not r["found"] for r in records)
    detector_crc = sum(r["found"] and not r["detector_pass"] for r in records)
    detector_lost = missed + detector_crc
    nearest_lost = sum(not r["nearest_pass"] for r in records)
    only_detector = sum(not r["detector_pass"] and r["nearest_pass"] for r in records)
    only_nearest = sum(r["detector_pass"] and not r["nearest_pass"] for r in records)
    return {
        "bursts": bursts, "missed": missed, "detector_crc": detector_crc,
        "detector_lost": detector_lost, "nearest_lost": nearest_lost,
        "only_detector": only_detector, "only_nearest": only_nearest,
        "p_detector": binomial_tail(only_detector, only_detector + only_nearest),
        "p_nearest": binomial_tail(only_nearest, only_detector + only_nearest),
        "wrong": sum(r["detector_wrong"] + r["nearest_wrong"] for r in records),
        "classes": {name: sum(pick_class(r) == name for r in records)
                    for name in ("same", "tied", "rate", "far", "offset")},
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, help="bursts a position on every row, for a short run")
    parser.add_argument("--noise-slots", type=int, default=NOISE_SLOTS)
    arguments = parser.parse_args()
    rows = [(row, table, arguments.bursts or count) for row, table, count in ROWS]
    began = time.time()
    errors = []

    # detection threshold: one above the best metric of the noise-only slots, a row at a time
    thresholds = {}
    metrics = {}
    with multiprocessing.Pool(PROCESSES) as pool:
        tasks = [("noise", row, s) for row, _, _ in rows for s in range(arguments.noise_slots)]
        for task, metric, error in pool.imap_unordered(noise_metric, tasks):
            if error:
                errors.append((task, error))
            else:
                metrics.setdefault(task[1], []).append(metric)
        for row, _, _ in rows:
            thresholds[row] = max(metrics.get(row, [0])) + 1
        calibrated = time.time()

        tasks = [(row, table, b, p, thresholds[row]) for row, table, count in rows
                 for p in range(len(POSITIONS)) for b in range(count)]
        records = {}
        for task, record, error in pool.imap_unordered(run_burst, tasks, chunksize=2):
            if error:
                errors.append((task, error))
            else:
                records[task] = record
    elapsed = time.time() - began

    print("Detector in the loop against the nearest bin, seed %d, gain %.0f, iteration limit %d, %d lanes"
          % (rate_study.SEED, rate_study.GAIN, rate_study.ITERATION_LIMIT, LANES))
    print("Grid: %d frequency bins %d apart, %d rate bins %d apart; empty-slot threshold 0"
          % (FREQ_BINS, FREQ_STEP, RATE_BINS, RATE_STEP))
    for row, _, _ in rows:
        print("Detection threshold %-28s %8d (best of %d noise-only slots %d)"
              % (rate_study.RATE_ROWS[row][0], thresholds[row], len(metrics.get(row, [])),
                 thresholds[row] - 1))
    print()
    print("Losses: detector arm missed + CRC fail, nearest arm CRC fail; 95% Wilson intervals in percent")
    print("Pairs: lost with the detector only / with the nearest bin only; p one-sided exact binomial")
    print("Picks: same hypothesis / other bin as near / farther rate bin / farther frequency bin / offset off")
    header = "%-28s %-12s %5s %6s %4s %15s %15s %7s %9s %9s %s" % (
        "Row", "Position", "Runs", "Missed", "CRC", "Detector lost", "Nearest lost",
        "Pairs", "p det", "p near", "Picks")
    print(header)

    cells = len(rows) * len(POSITIONS)
    limit = ALPHA / (2 * cells)
    faults = []
    inconsistent = []
    worst_metric = {}
    for row, table, count in rows:
        for p, (name, _, _) in enumerate(POSITIONS):
            cell = [records[(row, table, b, p, thresholds[row])] for b in range(count)
                    if (row, table, b, p, thresholds[row]) in records]
            if len(cell) != count:
                continue
            found = [r["metric"] for r in cell if r["found"]]
            if found:
                worst_metric[row] = min(worst_metric.get(row, found[0]), min(found))
            line = cell_lines(cell)
            low, high = wilson(line["detector_lost"], count)
            near_low, near_high = wilson(line["nearest_lost"], count)
            classes = line["classes"]
            print("%-28s %-12s %5d %6d %4d %4d %4.1f-%4.1f %4d %4.1f-%4.1f %3d/%-3d %9.2g %9.2g %d/%d/%d/%d/%d"
                  % (rate_study.RATE_ROWS[row][0], name, count, line["missed"], line["detector_crc"],
                     line["detector_lost"], 100 * low, 100 * high,
                     line["nearest_lost"], 100 * near_low, 100 * near_high,
                     line["only_detector"], line["only_nearest"], line["p_detector"], line["p_nearest"],
                     classes["same"], classes["tied"], classes["rate"], classes["far"], classes["offset"]))
            if line["p_detector"] < limit:
                faults.append((row, name))
            if line["p_nearest"] < limit:
                inconsistent.append((row, name))
            if line["wrong"]:
                print("  %d CRC passes with wrong bits" % line["wrong"])
            for b, r in enumerate(cell):
                kind = pick_class(r)
                if kind in ("far", "offset") or (not r["detector_pass"] and r["nearest_pass"]):
                    print("  burst %3d truth %6d %5d picked %6d %5d offset %2d (%s), metric %d, detector %s, nearest %s"
                          % (b, r["truth"][0], r["truth"][1], r["picked"][0], r["picked"][1], r["picked"][2],
                             kind, r["metric"], "pass" if r["detector_pass"] else "lost",
                             "pass" if r["nearest_pass"] else "lost"))
    print()
    for row in worst_metric:
        print("Lowest metric of a detected burst %-28s %8d" % (rate_study.RATE_ROWS[row][0], worst_metric[row]))
    print("%d bursts in %.0f s (thresholds %.0f s) on %d processes"
          % (len(records), elapsed, calibrated - began, PROCESSES))

    for task, error in errors:
        print("cannot run %s: %s" % (task, error.strip().splitlines()[-1]))
    for row, name in faults:
        print("detector loses more than the nearest bin: %s, %s" % (rate_study.RATE_ROWS[row][0], name))
    for row, name in inconsistent:
        print("nearest bin loses more than the detector: %s, %s" % (rate_study.RATE_ROWS[row][0], name))
    print("Judged at p < %.5f (5%% over %d one-sided tests)" % (limit, 2 * cells))
    if errors or faults or inconsistent or len(records) != sum(c for _, _, c in rows) * len(POSITIONS):
        print("BIN STUDY FAIL")
        sys.exit(1)
    print("BIN STUDY PASS")


if __name__ == "__main__":
    main()
