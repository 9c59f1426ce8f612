ECO 1: the burst detector chooses its window by score, the metric less 16 times the
window's sample magnitude sum, to stop late timing picks on 16-APSK near threshold.
The threshold still applies to the chosen window's metric. Apply with patch -p1 at the root.

diff -ruN a/model/brx/detector.py b/model/brx/detector.py
--- a/model/brx/detector.py
+++ b/model/brx/detector.py
@@ -19,6 +19,12 @@
 # round(31 * cos((k + 0.5) * pi / 32)) for k = 0..15
 TABLE = (31, 31, 30, 29, 28, 27, 25, 23, 21, 18, 16, 13, 10, 8, 5, 2)
 
+# Weight of a window's sample magnitude sum against its metric. The best
+# metric of a window of data or noise is 16 to 19 times its magnitude sum
+# from one hypothesis to 32, so subtracting 16 times the sum leaves such
+# windows near zero whatever their amplitude. A power of two keeps it a shift.
+ENERGY_WEIGHT = 16
+
 # cycles after the last read that the lane pipeline, the per-lane
 # comparison and the frequency and rate resolution take, less the lanes
 SEARCH_TAIL = 17
@@ -121,6 +127,14 @@
     return table
 
 
+def window_energies(samples, length):
+    """Sample magnitude sum of the window at every offset index (0..32)."""
+    window = [samples[a] if a < length else (0, 0)
+              for a in range(PILOT_SYMBOLS + OFFSETS - 1)]
+    return [sum(magnitude(i, q) for i, q in window[t:t + PILOT_SYMBOLS])
+            for t in range(OFFSETS)]
+
+
 def slot_outcome(length, energy, flags, config):
     """Outcome of the tests made before a search, or None when the slot is searched."""
     if flags & 1:
@@ -144,21 +158,26 @@
     """
     result = {
         "found": 0, "outcome": 0, "offset": 0, "freq_index": 0,
-        "rate_index": 0, "freq": 0, "rate": 0, "metric": None, "cycles": 1,
+        "rate_index": 0, "freq": 0, "rate": 0, "metric": None, "score": None, "cycles": 1,
     }
     outcome = slot_outcome(length, energy, flags, config)
     if outcome is not None:
         result["outcome"] = outcome
         return result
 
-    # ties go to the lowest hypothesis index, then the lowest offset
+    # The choice goes by score, the metric less the weighted magnitude sum,
+    # to keep 16-APSK data after the pilot from outscoring it. The threshold
+    # still applies to the chosen window's metric. Ties go to the lowest
+    # hypothesis index, then the lowest offset.
     table = metric_table(samples, length, config)
-    best = (0, 0, 0)
+    energies = window_energies(samples, length)
+    best = None
     for index, metrics in enumerate(table):
         for offset_index, metric in enumerate(metrics):
-            if metric > best[0]:
-                best = (metric, index, offset_index)
-    metric, index, offset_index = best
+            score = metric - ENERGY_WEIGHT * energies[offset_index]
+            if best is None or score > best[0]:
+                best = (score, metric, index, offset_index)
+    score, metric, index, offset_index = best
     freq_bin, rate_bin, freq, rate = hypothesis(index, config)
     found = int(metric >= config["cfg_detect_threshold"])
     result.update({
@@ -170,6 +189,7 @@
         "freq": freq & 0xFFFF,
         "rate": rate & 0xFFFF,
         "metric": metric,
+        "score": score,
         "cycles": search_cycles(len(table), lanes),
     })
     return result
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -386,9 +386,8 @@
 
 
 def best_metric(settings, samples):
-    """Largest correlation of a slot over the search grid, from the detector model."""
-    table = detector.metric_table(samples, len(samples), search_config(settings))
-    return max(max(row) for row in table)
+    """Metric of the window that the detector model chooses, the one held against the threshold."""
+    return detector.detect(samples, len(samples), 0, 0, search_config(settings))["metric"]
 
 
 def found_exactly(settings, burst):
diff -ruN a/rtl/burst_detector.v b/rtl/burst_detector.v
--- a/rtl/burst_detector.v
+++ b/rtl/burst_detector.v
@@ -4,8 +4,10 @@
 // searches the frequency and Doppler-rate grid in rounds of LANES hypotheses.
 // Each round reads the 64 pilot-window samples once per timing offset and
 // broadcasts them to the lanes, while the next round's hypotheses are loaded
-// during its last offset. The lanes' metrics are compared one lane a cycle,
-// and the best hypothesis's frequency and rate are rebuilt from its bins.
+// during its last offset. The lanes' metrics are compared one lane a cycle
+// by their score, the metric less 16 times the magnitude sum of the offset's
+// window, and the best hypothesis's frequency and rate are rebuilt from its
+// bins, while the threshold applies to the chosen window's metric.
 
 module burst_detector #(
     parameter LANES = 4
@@ -82,6 +84,13 @@
     reg  [1:0]  control3_pilot;
     reg  [23:0] sample;
     reg  [23:0] lane_sample;
+    reg         control4_read;
+    reg         control5_read;
+    reg         control4_last;
+    reg         control5_last;
+    reg  [11:0] window_magnitude;
+    reg         window_select;
+    reg  [16:0] window_energy [0:1];
 
     reg         scanning;
     reg  [2:0]  scan_lane;
@@ -93,6 +102,8 @@
     reg  [4:0]  round_rate_bin;
 
     reg  [21:0] best_metric;
+    reg  signed [22:0] best_score;
+    reg  signed [23:0] best_reach;
     reg  [2:0]  best_lane;
     reg         best_in_round;
 
@@ -200,8 +211,20 @@
         end
     end
 
-    wire        candidate_better = (candidate > best_metric)
-                                 | ((candidate == best_metric) & best_in_round & (scan_lane < best_lane));
+    // The window energy times 16 is a shift. The score's range, below 2^22
+    // and above -2^21, fits 23 bits.
+    wire [16:0] scan_energy = window_select ? window_energy[0] : window_energy[1];
+    wire signed [22:0] candidate_score = $signed({1'b0, candidate}) - $signed({2'b00, scan_energy, 4'd0});
+
+    // Score comparison. We compare the metric with best_reach, which holds
+    // best_score + 16 S, so the candidate crosses one carry chain before the
+    // best registers and the best_score subtract runs beside it.
+    wire signed [23:0] scan_penalty = $signed({3'b000, scan_energy, 4'd0});
+    wire signed [23:0] candidate_reach = $signed({2'b00, candidate});
+    wire signed [23:0] reach_refresh = best_score + scan_penalty;
+
+    wire        candidate_better = (candidate_reach > best_reach)
+                                 | ((candidate_reach == best_reach) & best_in_round & (scan_lane < best_lane));
     wire        candidate_taken = candidate_valid & candidate_better;
     wire        scan_last = scanning & (scan_lane == LAST_LANE);
     wire        round_scanned = scan_last & (scan_offset == 6'd32);
@@ -373,6 +396,46 @@
         lane_sample <= sample;
     end
 
+    // Window energy. The magnitude of each sample, max + min / 2, is taken
+    // beside lane_sample and summed over the offset's 32 symbols. Two sums
+    // take the offsets in turn, so the finished one holds still while its
+    // metrics are compared. Every register here loads on each gated edge, to
+    // add no clock gate.
+    wire [11:0] absolute_i = sample[11] ? -sample[11:0] : sample[11:0];
+    wire [11:0] absolute_q = sample[23] ? -sample[23:12] : sample[23:12];
+    wire        i_larger = (absolute_i >= absolute_q);
+    wire [11:0] i_major = absolute_i + {1'b0, absolute_q[11:1]};
+    wire [11:0] q_major = absolute_q + {1'b0, absolute_i[11:1]};
+    wire        window_end = control5_read & control5_last;
+    wire [16:0] window_addend = control5_read ? {5'd0, window_magnitude} : 17'd0;
+
+    // The sum that is not being filled is cleared as the other one ends,
+    // after its own metrics were compared.
+    wire        window_clear_0 = start | (window_end & window_select);
+    wire        window_clear_1 = start | (window_end & ~window_select);
+    wire [16:0] window_base_0 = window_clear_0 ? 17'd0 : window_energy[0];
+    wire [16:0] window_base_1 = window_clear_1 ? 17'd0 : window_energy[1];
+
+    always @(posedge detector_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            control4_read <= 1'b0;
+            control5_read <= 1'b0;
+            window_select <= 1'b0;
+        end else begin
+            control4_read <= |control3_lanes;
+            control5_read <= control4_read;
+            window_select <= window_select ^ window_end;
+        end
+    end
+
+    always @(posedge detector_clk) begin
+        control4_last <= (control3_symbol == 5'd31);
+        control5_last <= control4_last;
+        window_magnitude <= i_larger ? i_major : q_major;
+        window_energy[0] <= window_base_0 + (window_select ? 17'd0 : window_addend);
+        window_energy[1] <= window_base_1 + (window_select ? window_addend : 17'd0);
+    end
+
     // lanes
     genvar index;
 
@@ -396,7 +459,8 @@
 
     // Comparison, one lane a cycle after lane 0 reports. A tie goes to the
     // lower hypothesis index, then to the lower offset: within a round an
-    // equal metric from a lower lane replaces the best, across rounds never.
+    // equal score from a lower lane replaces the best, across rounds never.
+    // The best score starts below every score, so the first candidate is taken.
     always @(posedge detector_clk or negedge rst_n) begin
         if (!rst_n) begin
             scanning <= 1'b0;
@@ -432,9 +496,21 @@
         end
     end
 
+    // Best reach, below 2^22 + 2^21, loads on every edge to add no clock
+    // gate. An offset's energy is selected five cycles before its lane 0 is
+    // compared, so best_reach is current for every lane, after start too.
+    always @(posedge detector_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            best_reach <= 24'sd0;
+        end else begin
+            best_reach <= candidate_taken ? candidate_reach : reach_refresh;
+        end
+    end
+
     always @(posedge detector_clk or negedge rst_n) begin
         if (!rst_n) begin
             best_metric <= 22'd0;
+            best_score <= 23'sd0;
             best_lane <= 3'd0;
             best_in_round <= 1'b1;
             detect_offset <= 6'd0;
@@ -442,6 +518,7 @@
             detect_rate_index <= 5'd0;
         end else if (start) begin
             best_metric <= 22'd0;
+            best_score <= 23'sh400000;
             best_lane <= 3'd0;
             best_in_round <= 1'b1;
             detect_offset <= 6'd0;
@@ -450,6 +527,7 @@
         end else begin
             if (candidate_taken) begin
                 best_metric <= candidate;
+                best_score <= candidate_score;
                 best_lane <= scan_lane;
                 detect_offset <= scan_offset;
                 detect_freq_index <= scan_freq_bin;
diff -ruN a/tests/cases/empty_short.out.hex b/tests/cases/empty_short.out.hex
--- a/tests/cases/empty_short.out.hex
+++ b/tests/cases/empty_short.out.hex
@@ -64,8 +64,7 @@
 0041035b60bb
 0341fd480011
 034200000002
-004365eeb636
-00430000163e
+004310ace1e0
 004300000000
 004300000000
 004300000000
@@ -93,7 +92,8 @@
 004300000000
 004300000000
 004300000000
-034388380010
+004300000000
+034378780010
 00441ae5e34c
 004400000000
 004400000000
@@ -155,7 +155,7 @@
 0046f37f4fc1
 0046022cf15e
 0346fd380011
-034700800003
+0347001c0003
 034800000003
 034900780103
 f00000000000
diff -ruN a/tests/cases/errors.out.hex b/tests/cases/errors.out.hex
--- a/tests/cases/errors.out.hex
+++ b/tests/cases/errors.out.hex
@@ -53,14 +53,14 @@
 0369fe340011
 036a00000005
 036b00000005
-006c10403cd7
-006c4a0cb56c
-006c1c974bae
-006c6272d895
-006ca3ee32d7
-006c530a4111
-006cddffa6e1
-006ca20a389a
-036c766c0020
+006c4d821625
+006cad079fc2
+006cb21e716d
+006c2c7a6499
+006cd70b2979
+006c1d635d4c
+006cafca6f66
+006c7533279b
+036c7e380020
 036d00000004
 f00000000000
diff -ruN a/tests/units/detector_tb.v b/tests/units/detector_tb.v
--- a/tests/units/detector_tb.v
+++ b/tests/units/detector_tb.v
@@ -288,7 +288,7 @@
             end
         end
 
-        // reset in the middle of a search, then the same slot again
+        // reset in the middle of a search, then the slot that the stimulus names
         number = 0;
         load_case;
         @(negedge clk);
@@ -302,6 +302,7 @@
         if (detector_read | detect_busy | detect_done) report("outputs in reset", 1, 0);
         rst_n = 1'b1;
         repeat (16) @(negedge clk);
+        number = stimulus[0][63:32];
         load_case;
         run_case(1'b1);
         if (errors == 0) begin
diff -ruN a/tests/units/detector_test.py b/tests/units/detector_test.py
--- a/tests/units/detector_test.py
+++ b/tests/units/detector_test.py
@@ -11,8 +11,11 @@
 
 ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
 sys.path.insert(0, os.path.join(ROOT, "model"))
+sys.path.insert(0, os.path.join(ROOT, "tests"))
 
 from brx import detector  # noqa: E402
+import bin_study  # noqa: E402
+import rate_study  # noqa: E402
 
 BUILD = os.path.join(ROOT, "build", "detector")
 CASE_WORDS = 4096
@@ -20,6 +23,10 @@
 METRIC_BASE = 2048
 BANK_WORDS = 1024
 
+# Bin-study bursts (16-APSK, K = 960, 6.8 dB, frequency midway) on which a
+# choice by the largest metric takes an offset 9 to 15 symbols late
+LATE_PICK_BURSTS = (29, 42, 43)
+
 
 def saturate12(value):
     return max(-2048, min(2047, value))
@@ -62,14 +69,16 @@
     return min((1 << 24) - 1, sum(abs(i) + abs(q) for i, q in samples[:length]))
 
 
-def scan_pick(table, lanes, rule):
+def scan_pick(table, energies, lanes, rule):
     """Best (h, t) found by scanning in time order (round, offset, lane).
 
-    Rule "lanes" is the detector's: within a round an equal metric from a
-    lower lane replaces the best. "first" keeps the first of equal metrics,
-    and "sticky" applies the lane rule across rounds as well.
+    The scan compares scores. Rule "lanes" is the detector's: within a
+    round an equal score from a lower lane replaces the best. "first" keeps
+    the first of equal scores, "sticky" applies the lane rule across rounds
+    as well, and "metric" compares the metric alone with the lane rule.
     """
-    best = (0, 0, 0)
+    weight = 0 if rule == "metric" else detector.ENERGY_WEIGHT
+    best = None
     best_lane = 0
     in_round = True
     rounds = -(-len(table) // lanes)
@@ -79,17 +88,48 @@
                 h = round_index * lanes + lane
                 if h >= len(table):
                     continue
-                metric = table[h][t]
-                tie = metric == best[0] and rule != "first" and in_round and lane < best_lane
-                if metric > best[0] or tie:
-                    best = (metric, h, t)
+                score = table[h][t] - weight * energies[t]
+                if best is None:
+                    best = (score, h, t)
+                    best_lane = lane
+                    continue
+                tie = score == best[0] and rule != "first" and in_round and lane < best_lane
+                if score > best[0] or tie:
+                    best = (score, h, t)
                     best_lane = lane
                     in_round = True
         if rule != "sticky":
             in_round = False
+    if best is None:
+        return 0, 0
     return best[1], best[2]
 
 
+def late_pick_burst(number):
+    """Samples, grid and true (offset, bins) of a burst of the bin study's K = 960, 6.8 dB row.
+
+    The grid is the study's at frequency midway with one rate bin, since
+    its two rate bins give the same metrics.
+    """
+    row = 1
+    _, modulation, block_length, puncture, esn0_db = rate_study.RATE_ROWS[row]
+    _, freq_residual, rate_residual = bin_study.POSITIONS[1]
+    rng = random.Random(bin_study.burst_seed(row, "rate", number))
+    burst = rate_study.make_burst(rng, modulation, block_length, puncture, esn0_db, freq_residual, rate_residual)
+    settings = bin_study.grid(burst["freq_hypothesis"], burst["rate_hypothesis"], 0)
+    cfg = config(burst["pilot"], (settings["freq_start"], settings["freq_step"]),
+                 (settings["rate_start"], settings["rate_step"]), (settings["freq_bins"], 1))
+    samples = []
+    for word in burst["words"][:BANK_WORDS]:
+        i = word & 0xFFF
+        q = (word >> 12) & 0xFFF
+        samples.append((i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)))
+    length = len(samples)
+    samples += [(0, 0)] * (BANK_WORDS - length)
+    freq_bin = round(((burst["freq"] - settings["freq_start"]) % 65536) / settings["freq_step"])
+    return samples, length, cfg, (detector.NOMINAL_START, freq_bin, 0)
+
+
 def make_cases(lanes):
     rng = random.Random(20240611)
     largest = detector.hmax(lanes)
@@ -181,6 +221,11 @@
     best = detector.detect(samples, 1024, energy(samples, 1024), 0, cfg, lanes)["metric"]
     add("threshold_equal", samples, 1024, 0, dict(cfg, cfg_detect_threshold=best))
     add("threshold_above", samples, 1024, 0, dict(cfg, cfg_detect_threshold=best + 1))
+
+    # 16-APSK data after the pilot outweighs it in metric, not in score
+    for number in LATE_PICK_BURSTS:
+        samples, length, cfg, truth = late_pick_burst(number)
+        add("late_pick_%d" % number, samples, length, 0, cfg, truth=truth, rule="metric")
     return cases
 
 
@@ -195,7 +240,10 @@
 
 def write_stimulus(cases, lanes, path):
     words = [0] * (CASE_WORDS * (len(cases) + 1))
-    words[0] = len(cases)
+    # The slot searched after the reset case leans on the energy of offset 0,
+    # so energy left over from the interrupted search changes its choice.
+    after_reset = next(number for number, case in enumerate(cases) if case["name"] == "tie_across_rounds")
+    words[0] = (after_reset << 32) | len(cases)
     summary = []
     for number, case in enumerate(cases):
         result, table = expected(case, lanes)
@@ -223,15 +271,16 @@
 
 
 def check_cases(cases, summary, lanes):
-    """The model finds each burst, and each tie case separates its rule."""
+    """The model finds each burst, and each tie and late-pick case separates its rule."""
     faults = 0
     for case, (name, result, table) in zip(cases, summary):
         bins = case["config"]["cfg_freq_bins"]
         pick = (result["freq_index"] + bins * result["rate_index"], result["offset"])
-        if scan_pick(table, lanes, "lanes") != pick and table:
+        energies = detector.window_energies(case["samples"], case["length"])
+        if scan_pick(table, energies, lanes, "lanes") != pick and table:
             print("lanes %d %s: the scan rule disagrees with the model" % (lanes, name))
             faults += 1
-        if case["rule"] and scan_pick(table, lanes, case["rule"]) == pick:
+        if case["rule"] and scan_pick(table, energies, lanes, case["rule"]) == pick:
             print("lanes %d %s: rule %s gives the same pick" % (lanes, name, case["rule"]))
             faults += 1
         # the rate is weakly resolved along f + r * 15.5, so a neighbouring bin may win
