Burst detector
==============

The burst detector decides whether a captured slot holds a burst, and if so
where its preamble starts and which frequency and Doppler-rate hypothesis of
the configured grid fits it best. It consists of ``burst_detector``, which
tests the slot, sequences the search and keeps the best result, and
``LANES`` instances of ``correlator_lane``, each of which correlates one
hypothesis against the 32-symbol pilot. The capture bank gives one sample a
cycle, and every lane gets the same sample, so ``LANES`` hypotheses are
tested in the time one would take.

Operation
---------

The turbo controller pulses ``detect_start`` once the slot's snapshot is
valid. The detector first makes the tests below and, if one of them holds,
finishes in the next cycle without reading the bank. Otherwise it searches
the grid and pulses ``detect_done`` when the best hypothesis is known. The
results stay on their outputs until the next ``detect_start``, and reset
sets them to 0. A ``detect_start`` during a search is ignored.

A search runs in rounds. Each round gives up to ``LANES`` hypotheses to the
lanes and then, for each of the 33 timing offsets in turn, reads the 32
pilot samples of that offset, one a cycle. The lanes report a metric per
offset, and the detector compares the lanes' scores with the best so far,
one lane a cycle. The score is the metric less 16 times the magnitude sum of
the offset's window (see *Window choice* below). Rounds follow each other with no gap: the next round's
hypotheses are loaded while the lanes still work on the last offset of the
current one.

Slot tests
----------

The tests use only the snapshot, in this order of precedence:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Condition
     - detect_outcome
     - Meaning
   * - ``slot_flags[0]``
     - 5
     - overlength slot
   * - ``slot_flags[1]``
     - 6
     - framing error
   * - ``slot_length`` < 64
     - 4
     - short slot
   * - ``slot_energy`` < ``cfg_empty_threshold``
     - 2
     - empty slot
   * - none of these, chosen window's metric < ``cfg_detect_threshold``
     - 3
     - searched, no burst
   * - none of these, chosen window's metric >= ``cfg_detect_threshold``
     - 0
     - burst found, ``detect_found`` = 1

A slot that is not searched reports 0 for ``detect_offset``, the bins,
``detect_freq`` and ``detect_rate``. ``slot_flags[2]`` (configuration error)
does not stop a search. An energy exactly equal to the empty-slot threshold
is searched, and a metric exactly equal to the detection threshold is a
detection. With both thresholds at 0 every slot of 64 samples or more is
searched and detected.

Search order
------------

The grid has H = nf x nr hypotheses (``cfg_freq_bins``, ``cfg_rate_bins``).
Hypothesis h has frequency bin h mod nf and rate bin h / nf (integer
division), and

* freq = ``cfg_freq_start`` + fbin x ``cfg_freq_step``, in 2^-16 cycle per symbol,
* rate = ``cfg_rate_start`` + rbin x ``cfg_rate_step``, in 2^-24 cycle per symbol squared,

both wrapped to 16-bit two's complement. Round r gives hypothesis r x LANES +
l to lane l, and lanes past H - 1 stay idle in the last round. There are
R = ceil(H / LANES) rounds.

For offset index t = 0..32 (timing offset t - 16) the pilot symbol m = 0..31
is read from bank address t + m, so a search reads addresses 0 to 63 only.
Each round reads 33 x 32 = 1,056 samples, in the order t, then m.

NCO and derotation
------------------

A lane derotates pilot symbol m by the phase

  phase(m) = freq x 256 x m + rate x m (m - 1) / 2   (mod 2^24, in 2^-24 cycle)

which matches the channel's exp(j 2 pi (f n + r n (n - 1) / 2)) for burst
symbol n = m. The NCO computes it by two 24-bit accumulators: at m = 0 the
phase is 0 and the step is freq x 256, and for each following symbol the
phase adds the step and the step adds the rate (sign-extended).

The conjugate pilot and the pi/4 rotation of odd symbols are folded into the
same angle. The pilot symbol with bits (s0, s1) lies in quadrant q (0 for
``00``, 1 for ``01``, 2 for ``11``, 3 for ``10``, written s1 s0), so the
angle index, in 1/64 cycle, is

  a(m) = (phase(m)[23:18] + 16 q(m) + 8 (m mod 2)) mod 64

This leaves the common pi/4 of every pilot point in the result, which the
magnitude does not see. The angle splits into the quadrant a[5:4] and the
step k = a[3:0] within it. The table holds the cosine at the centre of each
step, so the angle error is at most 1/128 cycle (2.8 degrees):

.. list-table:: Derotation table, T(k) = round(31 cos((k + 0.5) pi / 32))
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - T(k)
     - 31
     - 31
     - 30
     - 29
     - 28
     - 27
     - 25
     - 23
     - 21
     - 18
     - 16
     - 13
     - 10
     - 8
     - 5
     - 2

With c = T(k), s = T(15 - k) and the sample (i, q), both 12-bit signed,

  u = i c + q s,   v = q c - i s

and the quadrant turns (u, v) by quarter cycles, a swap and sign changes
only:

.. list-table::
   :header-rows: 1

   * - a[5:4]
     - 0
     - 1
     - 2
     - 3
   * - (re, im)
     - (u, v)
     - (v, -u)
     - (-u, -v)
     - (-v, u)

The length of (c, s) lies between 30.7 and 31.4 over the table, so the
derotated sample is the sample times about 31.

Metric
------

Each segment j = 0..3 sums the derotated symbols 8j to 8j + 7 coherently into
(RE, IM). Its magnitude is approximated by

  M(j) = max(abs(RE), abs(IM)) + floor(min(abs(RE), abs(IM)) / 2)

and the metric of the hypothesis at offset t is M(0) + M(1) + M(2) + M(3).
For example, a lone sample (64, 0) at the step k = 5 gives (u, v) =
(1728, -1024), so M = 1728 + 512 = 2240.

.. list-table:: Numeric formats
   :header-rows: 1
   :widths: 30 20 50

   * - Value
     - Format
     - Bound
   * - phase, step
     - 24 bits, modulo
     - 2^-24 cycle
   * - u, v
     - 18-bit signed
     - abs < 2048 x (23 + 21) = 90,112
   * - segment sum RE, IM
     - 21-bit signed
     - abs < 8 x 90,112 = 720,896
   * - abs(RE), abs(IM), M(j)
     - 20-bit unsigned
     - M < 1.118 x 8 x 2,897 x 31.4 < 815,000
   * - metric
     - 22-bit unsigned
     - < 4 x 815,000 < 2^22

The bound on M uses the length of the sample vector (at most 2,897) and of
the table vector, since max + min / 2 is at most 1.118 times the true
magnitude. No value saturates.

Window choice and ties
----------------------

The detector chooses the (h, t) with the largest score

  score(h, t) = metric(h, t) - 16 S(t)

where S(t) is the magnitude sum of the window's 32 raw samples, each taken
as max(abs(i), abs(q)) + floor(min(abs(i), abs(q)) / 2), with zeros beyond
the slot length. S depends on the offset only, so every lane compared at
one offset carries the same penalty. ``detect_found`` is 1 when the chosen
window's metric, not its score, is at least ``cfg_detect_threshold`` (24
bits, the metric zero-extended).

The penalty keeps 16-APSK data from outscoring the pilot. A window that
reaches past the preamble into 16-APSK data holds 2.7 times the pilot's
mean energy, and over many hypotheses and late offsets its metric beat the
pilot's near threshold, which lost the burst (*Detector bin choice at
threshold* in ``runs/``). Over the bin study's bursts and noise slots the
best metric of a data or noise window is 16 to 19 times its S, and that of
the aligned pilot window 26 to 27 times, so a weight of 16, a power of two
inside that range, leaves data and noise windows near zero whatever their
amplitude. The threshold stays on the metric, because a burst raises S, and
a threshold on the score would miss QPSK bursts that the metric detects.
Release 1.0 chose the largest metric. ECO 1 of release 1.1 brought the
score, and ``rtl/`` holds it since release 2.0.

Among equal scores the lowest hypothesis index wins, and for the same
hypothesis the lowest offset index. This order does not depend on
``LANES``. The detector compares in time order (round, offset, lane) and
keeps the order above by two rules: an equal score from a lower lane of the
same round replaces the best, and an equal score from a later round never
does. The best starts at a score of -2^22, below any reachable score, so
the first window compared is always taken. A slot of zeros reports
hypothesis 0 at offset 0 with metric 0.

The magnitude of a sample is taken one cycle after the lanes get it, and
two sums take the offsets in turn, so the finished sum of an offset stays
put while its lanes are compared (5 to 10 cycles after its last sample) and
the other sum fills. To keep one carry chain on the path from the lanes to
the best registers, the detector compares the metric with ``best_reach``,
which holds best score + 16 S for the offset being compared. It loads on
every edge, the candidate's metric when one is taken and the sum otherwise,
and the offset's S is settled five cycles before its first lane is
compared.

.. list-table:: Formats of the window choice
   :header-rows: 1
   :widths: 30 20 50

   * - Value
     - Format
     - Bound
   * - sample magnitude
     - 12-bit unsigned
     - at most 2,048 + 1,024 = 3,072
   * - S(t)
     - 17-bit unsigned
     - at most 32 x 3,072 = 98,304
   * - score, ``best_score``
     - 23-bit signed
     - -1,572,864 to 2^22 - 1
   * - ``best_reach``
     - 24-bit signed
     - below 2^22 + 2^21

``detect_freq`` and ``detect_rate`` are rebuilt from the best bins after the
last comparison, in five shift-and-add steps and one addition of the start
value. They equal the formulas of the search order bit for bit.

Timing
------

Take the ``detect_start`` cycle as cycle 0. A slot that is not searched shows
``detect_done`` in cycle 1. A search goes as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycles
     - Work
   * - 1 to LANES
     - the first round's hypotheses are loaded, one lane a cycle
   * - LANES + 1 to LANES + 1,056 R
     - one read a cycle (``detector_read``); sample data returns 3 cycles
       after its read
   * - read + 3
     - the lanes get the symbol's control (index, pilot quadrant), and the
       NCO steps
   * - read + 5
     - the lanes get the sample and multiply it by the table vector
   * - read + 10
     - after the read of symbol 31, the lanes show the offset's metric
   * - read + 11 to read + 10 + LANES
     - the detector compares lane 0 to LANES - 1
   * - 6 cycles
     - frequency and rate of the best bins, threshold test

So ``detect_done`` is asserted in cycle

  N = 1,056 x ceil(H / LANES) + 2 x LANES + 17

that is, 25 to 29 cycles of overhead for four to six lanes. ``detect_busy``
is high from cycle 1 to cycle N - 1. The next round's hypotheses are loaded
at symbols 8 to 7 + LANES of the last offset of a round, when every lane has
taken the current ones at symbol 0.

.. list-table:: Search time of the largest grid
   :header-rows: 1

   * - LANES
     - largest H
     - rounds
     - cycles N
   * - 3
     - 30
     - 10
     - 10,583
   * - 4
     - 32
     - 8
     - 8,473
   * - 5
     - 30
     - 6
     - 6,363
   * - 6
     - 30
     - 5
     - 5,309

Ports
-----

.. list-table:: burst_detector
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, reset (active low, asynchronous assert), test enable of the clock gates
   * - ``detect_start``
     - in
     - 1
     - pulse, the snapshot inputs below are valid and stay so
   * - ``slot_length``, ``slot_energy``, ``slot_flags``
     - in
     - 11, 24, 3
     - snapshot of the slot
   * - ``cfg_pilot``
     - in
     - 64
     - pilot symbol m in bits [2m+1:2m]
   * - ``cfg_freq_start``, ``cfg_freq_step``, ``cfg_rate_start``, ``cfg_rate_step``
     - in
     - 16 each
     - grid, signed
   * - ``cfg_freq_bins``, ``cfg_rate_bins``
     - in
     - 6 each
     - nf, nr, at least 1, nf x nr at most 32 (30 for 3, 5 or 6 lanes)
   * - ``cfg_detect_threshold``, ``cfg_empty_threshold``
     - in
     - 24 each
     - thresholds
   * - ``detector_read``, ``detector_address``
     - out
     - 1, 10
     - capture bank read request, from registers
   * - ``sample_valid``, ``sample_data``
     - in
     - 1, 24
     - read data ``{q, i}``, 3 cycles after the request
   * - ``detect_busy``
     - out
     - 1
     - search in progress
   * - ``detect_done``
     - out
     - 1
     - one-cycle pulse, results valid
   * - ``detect_found``, ``detect_outcome``
     - out
     - 1, 3
     - see the slot tests
   * - ``detect_offset``
     - out
     - 6
     - offset index t of the best hypothesis (timing offset + 16)
   * - ``detect_freq_index``, ``detect_rate_index``
     - out
     - 5 each
     - bins of the best hypothesis
   * - ``detect_freq``, ``detect_rate``
     - out
     - 16 each
     - frequency and rate of the best hypothesis

.. list-table:: correlator_lane
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as above
   * - ``symbol_valid``
     - in
     - 1
     - the lane works on a hypothesis in this round and a symbol is presented
   * - ``symbol_index``, ``pilot_symbol``
     - in
     - 5, 2
     - pilot symbol m and its quadrant q(m)
   * - ``hypothesis_freq``, ``hypothesis_rate``
     - in
     - 16 each
     - read when m = 0
   * - ``sample_data``
     - in
     - 24
     - the sample of symbol m, two cycles after its control
   * - ``metric_valid``, ``metric``
     - out
     - 1, 22
     - pulse seven cycles after the control of m = 31; the metric stays for 8 cycles

Clock gating
------------

The detector's registers sit behind one unit gate that is open from
``detect_start`` until the cycle after ``detect_done``. Each lane has its own
gate, open while it gets symbols and until its pipeline has drained, so a
lane without a hypothesis in the last round stops once its earlier work is
out. Inside the lane only the rate register, the segment magnitude stages and
the metric have enables. The other pipeline registers load on every gated
edge, since their data is used exactly one cycle later.

Size
----

A first synthesis of the units alone, at the slow corner with a 10 ns clock
and clock gates inferred from enables, gave these counts:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flip-flops
     - Plan
   * - ``correlator_lane``
     - 2,412
     - 266
     - 2,000
   * - ``burst_detector`` without lanes
     - 1,503
     - 363
     - 900
   * - ``burst_detector``, 4 lanes
     - 11,137
     - 1,426
     - 8,900

ECO 1 adds 98 flip-flops to ``burst_detector`` (the two window sums 34,
``best_score`` 23, ``best_reach`` 24, the sample magnitude 12 and five
control bits), about 660 cells with the subtract and the wider comparison,
and no clock gate: every new register loads on each edge of the detector's
clock, but ``best_score``, which shares the enable of ``best_metric``.

Most of a lane's area is in the derotation products and the flip-flops (NCO
64, derotated terms 36, segment sums, magnitudes and metric 124, table output
and tags the rest). In the detector the lanes' hypothesis registers (32 per
lane), the control pipeline and the two sample registers make up most of the
flip-flops. The latest path in every run is the segment magnitude in the
lane, which met the clock by the synthesis estimate.

Verification
------------

The model is ``brx.detector`` (``detect`` for the results and cycle count,
``metric_table`` for every metric). The unit test
``tests/units/detector_test.py`` writes slots and expected values to
``build/detector/``, builds ``tests/units/detector_tb.v`` with Verilator for
several lane counts and runs it. The testbench checks every lane metric of
every offset, the outputs, the best metric, the cycle of ``detect_done``,
the number and range of reads, and a search interrupted by reset. The slots
are bursts from a small generator (pilot at a chosen offset, frequency and
rate on a grid point, noise), bursts at offsets -16 and +16, a full-scale
burst, grids whose frequency and rate wrap, every slot test at and beside its
limit, an all-zero slot, identical hypotheses, and lone-sample slots built so
that each tie rule changes the result. Every case passes, bit for bit, with
2, 3, 4, 5 and 6 lanes, and also in the four-state simulator with four
lanes. A wrong expected metric and a detector without the lane tie rule were
both seen to fail.

With ECO 1 the test follows the score rule, and three cases come from the
bin study: 16-APSK K = 960 bursts at 6.8 dB, midway between frequency bins,
on which the largest metric lies at a late offset (for example 29 against
the true 16). They fail on release 1.0's RTL (24 passed, 4 failed) and pass
on the patched RTL at 3, 4 and 6 lanes. After the search interrupted by
reset the test runs ``tie_across_rounds``, whose choice leans on the energy
of offset 0, so a sum left over from the interrupted search shows: a copy
without the clear of both sums on ``detect_start`` fails it (offset 8
against 0), and passed the test as it was before. Copies with the magnitude
one symbol late or a weight of 8 fail too.

Limits
------

The rate is weakly resolved by a 32-symbol pilot with non-coherent segments,
because a rate error mostly turns whole segments, which the magnitude ignores.
A pair with nearly the same f + 15.5 r (both in cycles per symbol) as the
true pair can win, so a noisy burst is often found one rate bin away. The
channel estimator follows a residual frequency of up to 1/32 cycle per symbol
through its pilot blocks, but only a residual rate of about 2 x 2^-24 cycle
per symbol squared. The search-grid packet therefore refuses rate grids
whose span is over 2, and in practice the grid has one rate bin, set from
the predicted Doppler rate.
