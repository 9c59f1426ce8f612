#!/usr/bin/env python3
"""Unit tests on copies of the RTL that each carry one known fault; every copy must fail."""

import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def apriori_stages(extra):
    """One or two more registers between the banks' read data and the SISO,
    with the a priori counter started as much earlier, so that the steps
    still get their own values and only the path's length changes."""
    stage_names = ["bank_late%d" % n for n in range(1, extra + 1)]
    valid_names = ["apriori_late%d" % n for n in range(1, extra + 1)]
    pi_names = ["pi_delay%d" % (n + 2) for n in range(1, extra + 1)]
    declarations = "".join("    reg  [15:0] %s;\n    reg         %s;\n    reg  [9:0]  %s;\n"
                           % names for names in zip(stage_names, valid_names, pi_names))
    shifts = []
    for n in range(extra):
        shifts.append("        %s <= %s;\n" % (stage_names[n], stage_names[n - 1] if n else "bank_word"))
        shifts.append("        %s <= %s;\n" % (valid_names[n], valid_names[n - 1] if n else "apriori_valid"))
        shifts.append("        %s <= %s;\n" % (pi_names[n], pi_names[n - 1] if n else "pi_delay2"))
    block = declarations + "\n    always @(posedge unit_clk) begin\n" + "".join(shifts) + "    end\n"
    bank = stage_names[-1]
    return [
        ("turbo_control.v", "APRIORI_START_CODE1 = 10'd15;", "APRIORI_START_CODE1 = 10'd%d;" % (15 - extra)),
        ("turbo_control.v", "APRIORI_START_CODE2 = 10'd13;", "APRIORI_START_CODE2 = 10'd%d;" % (13 - extra)),
        ("turbo_control.v",
         "    assign bank_word = code2 ? extrinsic1_read_data : extrinsic0_read_data;\n",
         "    assign bank_word = code2 ? extrinsic1_read_data : extrinsic0_read_data;\n\n" + block),
        ("turbo_control.v", "? bank_word[13:8] : llr_systematic;", "? %s[13:8] : llr_systematic;" % bank),
        ("turbo_control.v", "assign step_apriori = apriori_valid ? bank_word[7:0] : 8'd0;",
         "assign step_apriori = %s ? %s[7:0] : 8'd0;" % (valid_names[-1], bank)),
        ("turbo_control.v", "code2 ? pi_delay2 :", "code2 ? %s :" % pi_names[-1]),
    ]


def lane_gate(lane):
    """The lane clock gate's enable stuck at 1 in one lane only."""
    return [
        ("correlator_lane.v", "module correlator_lane (",
         "module correlator_lane #(\n    parameter STUCK = 0\n) ("),
        ("correlator_lane.v", "assign lane_enable = symbol_valid\n",
         "assign lane_enable = (STUCK ? 1'b1 : symbol_valid)\n"),
        ("burst_detector.v", "correlator_lane u_lane (",
         "correlator_lane #(.STUCK(index == %d)) u_lane (" % lane),
    ]


# name, target, the site as the block's mutant list gives it, replacements
COPIES = [
    ("datapath_gate", "unit-turbo",
     "rtl/turbo_control.v:325 'state == ESTIMATE_START' inverted in datapath_enable",
     [("turbo_control.v", "assign datapath_enable = state == ESTIMATE_START |",
       "assign datapath_enable = state != ESTIMATE_START |")]),
    ("lane0_gate", "unit-detector",
     "rtl/correlator_lane.v:86 lane_enable stuck at 1 in gen_lane[0]", lane_gate(0)),
    ("lane1_gate", "unit-detector",
     "rtl/correlator_lane.v:86 lane_enable stuck at 1 in gen_lane[1]", lane_gate(1)),
    ("sram16_read_enable", "unit-sram",
     "rtl/sram_1024x16.v:66 'request & ~write' stuck at 1 in read_pending",
     [("sram_1024x16.v", "read_pending <= request & ~write;", "read_pending <= 1'b1;")]),
    ("sram32_read_load", "unit-sram",
     "rtl/sram_1024x32.v:70 read_pending stuck at 1 as the condition of 'if (read_pending)'",
     [("sram_1024x32.v", "if (read_pending) begin", "if (1'b1) begin")]),
    ("sram16_macro_gate", "unit-sram",
     "rtl/clock_gate.v:11 u_macro_gate.enable stuck at 1 in sram_1024x16",
     [("sram_1024x16.v", ".enable      (request),", ".enable      (1'b1),")]),
    ("parity_zero", "unit-siso",
     "rtl/siso_llr_unit.v:38 '$signed(a) < $signed(b)' stuck at 1 in parity_zero",
     [("siso_llr_unit.v", "parity_zero <= wider_larger(best_00_wide + sum_term, best_10_wide);",
       "parity_zero <= best_10_wide;")]),
    ("alpha_access_reset", "unit-siso",
     "rtl/siso_decoder.v:66 alpha_access is never reset",
     [("siso_decoder.v", "            alpha_access <= 1'b0;\n", "")]),
    ("estimator_stage_reset", "unit-symbol-path",
     "rtl/channel_estimator.v:87 stage is never reset",
     [("channel_estimator.v", "      stage <= IDLE;\n      phase <= 7'd0;\n      estimate_done <= 1'b0;\n",
       "      phase <= 7'd0;\n      estimate_done <= 1'b0;\n")]),
    ("estimator_imag_saturation", "unit-symbol-path",
     "rtl/channel_estimator.v:388 '~halved_imag[19]' stuck at 1 in symbol_imag",
     [("channel_estimator.v", "symbol_imag <= {halved_imag[19], {8{~halved_imag[19]}}};",
       "symbol_imag <= {halved_imag[19], {8{1'b1}}};")]),
    # The register is cleared at estimate_start before any read, so a D bit
    # held at 0 behaves as the Q stuck at 0.
    ("estimator_gain_sum_bit17", "unit-symbol-path",
     "rtl/channel_estimator.v:543 u_channel_estimator.magnitude_sum[17] stuck at 0",
     [("channel_estimator.v", "magnitude_sum <= magnitude_sum + {2'd0, magnitude};",
       "magnitude_sum <= (magnitude_sum + {2'd0, magnitude}) & 20'hdffff;")]),
    ("estimator_gain_divisor_bit17", "unit-symbol-path",
     "rtl/channel_estimator.v:607 bit 17 of gain_divisor read as 0 (the sum itself intact)",
     [("channel_estimator.v", "(magnitude_sum[19:7] == 13'd0) ? 20'd128 : magnitude_sum;",
       "(magnitude_sum[19:7] == 13'd0) ? 20'd128 : (magnitude_sum & 20'hdffff);")]),
    ("estimator_divider_gate", "unit-symbol-path",
     "rtl/channel_estimator.v:634 'anchor_ready | residual_load' stuck at 1 in u_divider_gate.enable",
     [("channel_estimator.v",
       ".enable(anchor_ready | residual_load | data_load | snr_load | slope_active | ratio_active),",
       ".enable(1'b1 | data_load | snr_load | slope_active | ratio_active),")]),
    ("apriori_one_register", "unit-turbo",
     "a priori path with one more register (six edges)", apriori_stages(1)),
    ("apriori_two_registers", "unit-turbo",
     "a priori path with two more registers (seven edges)", apriori_stages(2)),
]


def make_copy(folder, replacements):
    rtl = os.path.join(folder, "rtl")
    if os.path.isdir(rtl):
        shutil.rmtree(rtl)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    originals = {}
    for name, old, new in replacements:
        path = os.path.join(rtl, name)
        with open(path) as handle:
            text = handle.read()
        originals.setdefault(name, text)
        if text.count(old) != 1:
            raise SystemExit("%s: %r found %d times" % (name, old, text.count(old)))
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
    diff = []
    for name, text in originals.items():
        with open(os.path.join(rtl, name)) as handle:
            changed = handle.read()
        diff += difflib.unified_diff(text.splitlines(True), changed.splitlines(True),
                                     "rtl/" + name, "copy/" + name)
    with open(os.path.join(folder, "change.diff"), "w") as handle:
        handle.writelines(diff)
    return rtl


def failing_lines(text):
    keys = ("FAIL", "failed", "clock gate open", "expected", "Error")
    lines = [line for line in text.splitlines()
             if any(key in line for key in keys) and "grep" not in line and not line.startswith("make")]
    return lines[:6]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies, objects and logs")
    parser.add_argument("--only", default="", help="comma-separated copy names")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    chosen = [name for name in args.only.split(",") if name]

    survivors = 0
    for name, target, site, replacements in COPIES:
        if chosen and name not in chosen:
            continue
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        rtl = make_copy(folder, replacements)
        run = subprocess.run(["make", "--no-print-directory", target, "UNIT_RTL=" + rtl,
                              "UNIT_OBJ=" + folder], cwd=ROOT, capture_output=True, text=True)
        log = run.stdout + run.stderr
        with open(os.path.join(folder, "make.log"), "w") as handle:
            handle.write(log)
        # A copy counts as killed only when its testbench ran and reported
        # failed checks; a build error or a crash is no kill.
        if run.returncode == 0:
            survivors += 1
            print("SURVIVED  %-22s %s (%s)" % (name, site, target))
        elif not re.search(r"\b\d+ passed, [1-9]\d* failed", log):
            survivors += 1
            print("BROKEN    %-22s %s (%s), see %s" % (name, site, target, os.path.join(folder, "make.log")))
        else:
            print("killed    %-22s %s (%s)" % (name, site, target))
        for line in failing_lines(log):
            print("          " + line.strip())
    print("%d copies survived or did not run" % survivors)
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
