#!/usr/bin/env python3
"""Burst detector unit test: writes the stimulus, builds and runs the testbench."""

import argparse
import cmath
import math
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

from brx import detector  # noqa: E402
import bin_study  # noqa: E402
import rate_study  # noqa: E402

BUILD = os.path.join(ROOT, "build", "detector")
CASE_WORDS = 4096
SAMPLE_BASE = 1024
METRIC_BASE = 2048
BANK_WORDS = 1024

# Bin-study bursts (16-APSK, K = 960, 6.8 dB, frequency midway) on which a
# choice by the largest metric takes an offset 9 to 15 symbols late
LATE_PICK_BURSTS = (29, 42, 43)


def saturate12(value):
    return max(-2048, min(2047, value))


def config(pilot=0, freq=(0, 0), rate=(0, 0), bins=(1, 1), detect=0, empty=0):
    return {
        "cfg_pilot": pilot,
        "cfg_freq_start": freq[0], "cfg_freq_step": freq[1],
        "cfg_rate_start": rate[0], "cfg_rate_step": rate[1],
        "cfg_freq_bins": bins[0], "cfg_rate_bins": bins[1],
        "cfg_detect_threshold": detect, "cfg_empty_threshold": empty,
    }


def burst(rng, pilot, offset, freq, rate, amplitude, noise, length):
    """Samples of a slot holding a pi/4-QPSK burst whose preamble starts at 16 + offset."""
    start = detector.NOMINAL_START + offset
    gain = amplitude * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
    samples = []
    for address in range(BANK_WORDS):
        value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
        n = address - start
        if n >= 0 and address < length:
            if n < detector.PILOT_SYMBOLS:
                bits = (pilot >> (2 * n)) & 3
            else:
                bits = rng.randrange(4)
            point = complex(1 - 2 * (bits & 1), 1 - 2 * (bits >> 1))
            if n & 1:
                point *= cmath.exp(1j * math.pi / 4)
            phase = freq / 65536 * n + rate / 2 ** 24 * n * (n - 1) / 2
            value += gain * point * cmath.exp(2j * math.pi * phase)
        samples.append((saturate12(math.floor(value.real + 0.5)),
                        saturate12(math.floor(value.imag + 0.5))))
    return [s if a < length else (0, 0) for a, s in enumerate(samples)]


def energy(samples, length):
    return min((1 << 24) - 1, sum(abs(i) + abs(q) for i, q in samples[:length]))


def scan_pick(table, energies, lanes, rule):
    """Best (h, t) found by scanning in time order (round, offset, lane).

    The scan compares scores. Rule "lanes" is the detector's: within a
    round an equal score from a lower lane replaces the best. "first" keeps
    the first of equal scores, "sticky" applies the lane rule across rounds
    as well, and "metric" compares the metric alone with the lane rule.
    """
    weight = 0 if rule == "metric" else detector.ENERGY_WEIGHT
    best = None
    best_lane = 0
    in_round = True
    rounds = -(-len(table) // lanes)
    for round_index in range(rounds):
        for t in range(detector.OFFSETS):
            for lane in range(lanes):
                h = round_index * lanes + lane
                if h >= len(table):
                    continue
                score = table[h][t] - weight * energies[t]
                if best is None:
                    best = (score, h, t)
                    best_lane = lane
                    continue
                tie = score == best[0] and rule != "first" and in_round and lane < best_lane
                if score > best[0] or tie:
                    best = (score, h, t)
                    best_lane = lane
                    in_round = True
        if rule != "sticky":
            in_round = False
    if best is None:
        return 0, 0
    return best[1], best[2]


def late_pick_burst(number):
    """Samples, grid and true (offset, bins) of a burst of the bin study's K = 960, 6.8 dB row.

    The grid is the study's at frequency midway with one rate bin, since
    its two rate bins give the same metrics.
    """
    row = 1
    _, modulation, block_length, puncture, esn0_db = rate_study.RATE_ROWS[row]
    _, freq_residual, rate_residual = bin_study.POSITIONS[1]
    rng = random.Random(bin_study.burst_seed(row, "rate", number))
    burst = rate_study.make_burst(rng, modulation, block_length, puncture, esn0_db, freq_residual, rate_residual)
    settings = bin_study.grid(burst["freq_hypothesis"], burst["rate_hypothesis"], 0)
    cfg = config(burst["pilot"], (settings["freq_start"], settings["freq_step"]),
                 (settings["rate_start"], settings["rate_step"]), (settings["freq_bins"], 1))
    samples = []
    for word in burst["words"][:BANK_WORDS]:
        i = word & 0xFFF
        q = (word >> 12) & 0xFFF
        samples.append((i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)))
    length = len(samples)
    samples += [(0, 0)] * (BANK_WORDS - length)
    freq_bin = round(((burst["freq"] - settings["freq_start"]) % 65536) / settings["freq_step"])
    return samples, length, cfg, (detector.NOMINAL_START, freq_bin, 0)


def make_cases(lanes):
    rng = random.Random(20240611)
    largest = detector.hmax(lanes)
    cases = []

    def add(name, samples, length, flags, cfg, slot_energy=None, truth=None, rule=None):
        if slot_energy is None:
            slot_energy = energy(samples, length)
        cases.append({"name": name, "samples": samples, "length": length,
                      "energy": slot_energy, "flags": flags, "config": cfg,
                      "truth": truth, "rule": rule})

    pilot = rng.getrandbits(64)

    # bursts on a grid point with noise
    cfg = config(pilot, (-3000, 2000), (-16000, 16000), (4, 3), detect=20000, empty=1000)
    add("burst_centre", burst(rng, pilot, 0, 1000, 0, 400, 60, 1024), 1024, 0, cfg,
        truth=(16, 2, 1))

    bins = (8, 4) if largest == 32 else (6, 5)
    cfg = config(pilot, (-7000, 2000), (-24000, 16000), bins, detect=20000, empty=1000)
    add("burst_early", burst(rng, pilot, -16, 3000, 8000, 300, 80, 1024), 1024, 0, cfg,
        truth=(0, 5, 2))

    cfg = config(pilot, (-5000, 2000), (-24000, 16000), (6, 4), detect=20000, empty=1000)
    add("burst_late", burst(rng, pilot, 16, -1000, 8000, 300, 60, 900), 900, 0, cfg,
        truth=(32, 2, 2))

    cfg = config(pilot, (-2000, 4000), (0, 0), (2, 1), detect=1000, empty=0)
    add("burst_full_scale", burst(rng, pilot, 7, 2000, 0, 2600, 30, 1024), 1024, 0, cfg,
        truth=(23, 1, 0))

    # frequency and rate arithmetic wraps at 16 bits
    cfg = config(pilot, (30000, 2500), (-32000, -20000), (3, 3), detect=0, empty=0)
    add("grid_wrap", burst(rng, pilot, -3, 30000 + 5000 - 65536, 13536, 400, 40, 1024),
        1024, 0, cfg, truth=(13, 2, 1))

    pilot_single = rng.getrandbits(64)
    cfg = config(pilot_single, (150, 0), (-300, 0), (1, 1), detect=5000, empty=100)
    add("single_hypothesis", burst(rng, pilot_single, 5, 150, -300, 200, 40, 96), 96, 0, cfg,
        truth=(21, 0, 0))

    # slots that are not searched, and the limits of the tests
    noise = burst(rng, pilot, 0, 0, 0, 0, 20, 1024)
    cfg = config(pilot, (0, 100), (0, 0), (4, 4), detect=20000, empty=energy(noise, 1024) + 1)
    add("empty", noise, 1024, 0, cfg)
    cfg = config(pilot, (0, 100), (0, 0), (4, 4), detect=20000, empty=energy(noise, 1024))
    add("energy_at_threshold", noise, 1024, 0, cfg)
    cfg = config(pilot, (0, 100), (0, 0), (2, 2), detect=1 << 23, empty=0)
    add("noise_below_detection", noise, 1024, 0, cfg)
    short = burst(rng, pilot, 0, 0, 0, 300, 20, 63)
    add("short", short, 63, 0, config(pilot, bins=(2, 2)))
    add("short_framing", short, 63, 2, config(pilot, bins=(2, 2)))
    add("overlength_framing", noise, 1024, 3, config(pilot, bins=(2, 2)))
    add("overlength_empty", noise, 1024, 1, config(pilot, bins=(2, 2), empty=1 << 23))
    add("length_64", burst(rng, pilot, -16, 0, 0, 300, 20, 64), 64, 0,
        config(pilot, (0, 300), (0, 0), (3, 1), detect=1000))

    # Ties: an all-zero slot, identical hypotheses, and a single nonzero
    # sample on grids where the lower lane wins at a later offset, and where
    # a later round's lower lane must not win.
    zero = [(0, 0)] * BANK_WORDS
    add("zero_slot", zero, 1024, 0, config(pilot, (0, 100), (0, 50), (3, 2)))
    cfg = config(pilot, (300, 0), (0, 0), (3, 4), detect=0)
    add("identical_hypotheses", burst(rng, pilot, 3, 300, 0, 300, 40, 1024), 1024, 0, cfg,
        truth=(19, 0, 0))
    lone = [(0, 0)] * BANK_WORDS
    lone[31] = (64, 0)
    if lanes > 1:
        add("tie_lower_lane", lone, 1024, 0, config(0, (256, -2048), (0, 0), (2, 1)),
            rule="first")
    if lanes > 2:
        add("tie_across_rounds", lone, 1024, 0, config(0, (0, -2048), (0, 0), (lanes - 1, 2)),
            rule="sticky")

    # sparse small samples give many equal metrics
    for number in range(2):
        sparse = [(0, 0)] * BANK_WORDS
        for _ in range(6):
            sparse[rng.randrange(64)] = (rng.randint(-3, 3), rng.randint(-3, 3))
        cfg = config(rng.getrandbits(64), (rng.randint(-3000, 3000), rng.randint(-900, 900)),
                     (rng.randint(-20000, 20000), rng.randint(-9000, 9000)),
                     (rng.randint(1, 6), rng.randint(1, 5)))
        add("sparse_%d" % number, sparse, 1024, 0, cfg)

    # detection threshold equal to the best metric and one above it
    samples = burst(rng, pilot, -9, 600, 0, 250, 60, 1024)
    cfg = config(pilot, (0, 300), (0, 0), (3, 1))
    best = detector.detect(samples, 1024, energy(samples, 1024), 0, cfg, lanes)["metric"]
    add("threshold_equal", samples, 1024, 0, dict(cfg, cfg_detect_threshold=best))
    add("threshold_above", samples, 1024, 0, dict(cfg, cfg_detect_threshold=best + 1))

    # 16-APSK data after the pilot outweighs it in metric, not in score
    for number in LATE_PICK_BURSTS:
        samples, length, cfg, truth = late_pick_burst(number)
        add("late_pick_%d" % number, samples, length, 0, cfg, truth=truth, rule="metric")
    return cases


def expected(case, lanes):
    result = detector.detect(case["samples"], case["length"], case["energy"],
                             case["flags"], case["config"], lanes)
    table = []
    if result["metric"] is not None:
        table = detector.metric_table(case["samples"], case["length"], case["config"])
    return result, table


def write_stimulus(cases, lanes, path):
    words = [0] * (CASE_WORDS * (len(cases) + 1))
    # The slot searched after the reset case leans on the energy of offset 0,
    # so energy left over from the interrupted search changes its choice.
    after_reset = next(number for number, case in enumerate(cases) if case["name"] == "tie_across_rounds")
    words[0] = (after_reset << 32) | len(cases)
    summary = []
    for number, case in enumerate(cases):
        result, table = expected(case, lanes)
        cfg = case["config"]
        base = CASE_WORDS * (number + 1)
        header = [
            case["length"], case["energy"], case["flags"], cfg["cfg_pilot"],
            cfg["cfg_freq_start"] & 0xFFFF, cfg["cfg_freq_step"] & 0xFFFF,
            cfg["cfg_rate_start"] & 0xFFFF, cfg["cfg_rate_step"] & 0xFFFF,
            cfg["cfg_freq_bins"], cfg["cfg_rate_bins"],
            cfg["cfg_detect_threshold"], cfg["cfg_empty_threshold"],
            result["found"], result["outcome"], result["offset"],
            result["freq_index"], result["rate_index"], result["freq"], result["rate"],
            result["metric"] or 0, result["cycles"], len(table),
        ]
        words[base:base + len(header)] = header
        for address, (i, q) in enumerate(case["samples"]):
            words[base + SAMPLE_BASE + address] = ((q & 0xFFF) << 12) | (i & 0xFFF)
        flat = [metric for row in table for metric in row]
        words[base + METRIC_BASE:base + METRIC_BASE + len(flat)] = flat
        summary.append((case["name"], result, table))
    with open(path, "w") as handle:
        handle.write("\n".join("%016x" % word for word in words) + "\n")
    return summary


def check_cases(cases, summary, lanes):
    """The model finds each burst, and each tie and late-pick case separates its rule."""
    faults = 0
    for case, (name, result, table) in zip(cases, summary):
        bins = case["config"]["cfg_freq_bins"]
        pick = (result["freq_index"] + bins * result["rate_index"], result["offset"])
        energies = detector.window_energies(case["samples"], case["length"])
        if scan_pick(table, energies, lanes, "lanes") != pick and table:
            print("lanes %d %s: the scan rule disagrees with the model" % (lanes, name))
            faults += 1
        if case["rule"] and scan_pick(table, energies, lanes, case["rule"]) == pick:
            print("lanes %d %s: rule %s gives the same pick" % (lanes, name, case["rule"]))
            faults += 1
        # the rate is weakly resolved along f + r * 15.5, so a neighbouring bin may win
        found = (result["offset"], result["freq_index"], result["rate_index"])
        truth = case["truth"]
        if truth and (found[0] != truth[0] or abs(found[1] - truth[1]) > 1
                      or abs(found[2] - truth[2]) > 1):
            print("lanes %d %s: found %s, burst at %s" % (lanes, name, found, truth))
            faults += 1
    return faults


def build_and_run(lanes, stimulus, rtl, build):
    folder = os.path.join(build, "obj_lanes%d" % lanes)
    sources = [os.path.join(ROOT, "tests", "units", "detector_tb.v"),
               os.path.join(rtl, "burst_detector.v"),
               os.path.join(rtl, "correlator_lane.v"),
               os.path.join(rtl, "clock_gate.v"),
               os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.v")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "detector_tb", "-GLANES=%d" % lanes, "-j", "4",
               "--Mdir", folder, "-o", "detector_tb"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([os.path.join(folder, "detector_tb"), "+stimulus=" + stimulus],
                         capture_output=True, text=True)
    return run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", default="4,3,6", help="lane counts to test")
    parser.add_argument("--write-only", action="store_true", help="write the stimulus only")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--build", default=BUILD, help="folder for stimulus, objects and results")
    args = parser.parse_args()
    rtl = os.path.abspath(args.rtl)
    build = os.path.abspath(args.build)

    os.makedirs(build, exist_ok=True)
    failed = 0
    for lanes in [int(text) for text in args.lanes.split(",")]:
        cases = make_cases(lanes)
        stimulus = os.path.join(build, "stimulus_lanes%d.hex" % lanes)
        summary = write_stimulus(cases, lanes, stimulus)
        for name, result, _ in summary:
            print("lanes %d %-28s outcome %d offset %2d bins %2d,%2d metric %s cycles %d" % (
                lanes, name, result["outcome"], result["offset"], result["freq_index"],
                result["rate_index"], result["metric"], result["cycles"]))
        failed += check_cases(cases, summary, lanes)
        if args.write_only:
            continue
        output = build_and_run(lanes, stimulus, rtl, build)
        print(output, end="")
        last = [line for line in output.splitlines() if line.endswith("failed")]
        if not last or not last[-1].split()[2] == "0":
            failed += 1
    print("unit test %s" % ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
