Symbol path
===========

The symbol path turns captured samples into channel LLRs for the decoder. It
has two units. ``channel_estimator`` estimates phase, gain and SNR of a burst
from its two pilot blocks and afterwards serves symbol requests: each request
names a burst symbol n, and the unit reads the sample, derotates it, scales it
to a fixed amplitude and hands it to ``soft_demapper``. The demapper computes
max-log extrinsic LLRs for pi/4-QPSK and 16-APSK, using a priori values from
the feedback bank for 16-APSK. A request in cycle c gives its LLRs in cycle
c + 16, for any order of requests.

The Python models ``model/brx/estimator.py`` and ``model/brx/demapper.py`` are
bit-exact with the RTL at every port listed here.

Ports
-----

``channel_estimator``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``estimate_start``
     - in
     - 1
     - pulse, starts an estimation with the detector results and the slot snapshot
   * - ``estimate_done``
     - out
     - 1
     - pulse, exactly 108 cycles after ``estimate_start``
   * - ``detect_offset``, ``detect_freq``, ``detect_rate``
     - in
     - 6, 16, 16
     - detector results, taken in the start cycle
   * - ``cfg_pilot``, ``cfg_modulation``, ``cfg_block_length``
     - in
     - 64, 1, 10
     - snapshot of the slot, constant while the burst is decoded
   * - ``estimator_read``, ``estimator_address``
     - out
     - 1, 10
     - capture bank read, address ``detect_offset + n``
   * - ``sample_valid``, ``sample_data``
     - in
     - 1, 24
     - read data three cycles after the read, ``{q, i}``
   * - ``snr_estimate``
     - out
     - 8
     - SNR estimate, held until the next start, 0 after reset
   * - ``symbol_request``, ``symbol_index``
     - in
     - 1, 10
     - request of burst symbol n
   * - ``apriori_request``, ``apriori_address``
     - out
     - 1, 10
     - to the demapper: a data symbol ``n - 32`` is on its way, four cycles after the request register
   * - ``symbol_valid``, ``symbol_real``, ``symbol_imag``
     - out
     - 1, 9, 9
     - to the demapper: derotated, normalized symbol, 11 cycles after the request

``soft_demapper``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_modulation``, ``cfg_ring_ratio``
     - in
     - 1, 8
     - snapshot of the slot
   * - ``apriori_enable``
     - in
     - 1
     - level, 0 forces the a priori values to 0 and suppresses the bank reads
   * - ``apriori_request``, ``apriori_address``, ``symbol_valid``, ``symbol_real``, ``symbol_imag``
     - in
     -
     - from the estimator
   * - ``feedback_read``, ``feedback_address``
     - out
     - 1, 10
     - feedback bank read, registered, 9 cycles after the request, 16-APSK with ``apriori_enable`` only
   * - ``feedback_read_data``
     - in
     - 32
     - taken two cycles after the read, byte b is the a priori value of coded bit b
   * - ``llr_valid``, ``llr_bits``
     - out
     - 1, 24
     - ``{llr3, llr2, llr1, llr0}``, 6-bit signed each, 16 cycles after the request

Both units also have ``clk``, ``rst_n`` and ``scan_en``. Each sits behind its
own ``clock_gate``. The estimator's gate is open from ``estimate_start`` to
``estimate_done`` and while a request is anywhere in its pipeline, the
demapper's while a symbol or an a priori read is in flight. Nothing else runs,
so both are stopped between bursts and during detection.

Numeric formats
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - derotation phase
     - 25 bits, unit 2^-25 cycle, modulo one cycle
   * - sine table index
     - 8 bits, the table holds angle (index + 0.5) / 256 cycle
   * - derotation weights
     - 8-bit signed, 127 stands for 1.0 during estimation
   * - rotated sample
     - 20-bit signed product of a 12-bit sample and the weights
   * - pilot block sums
     - 19-bit signed per component
   * - block angle
     - 16 bits, unit 2^-16 cycle
   * - phase slope
     - signed, unit 2^-24 cycle per symbol
   * - gain
     - mantissa m (128 to 255, unit 1/256) and shift s (1 to 14)
   * - symbol
     - 9-bit signed per component, 32 stands for 1.0
   * - demapper metrics
     - 13-bit signed, unit 1/8 nat
   * - LLR
     - 6-bit signed, saturated to +-31, unit 1/4 nat

Estimation
----------

The estimator reuses its symbol pipeline for the pilots. In the 64 cycles
after ``estimate_start`` it injects the preamble symbols n = 0..31 and the
postamble symbols n = 32 + Nd .. 63 + Nd (Nd = K + 6 for QPSK and K/2 + 3 for
16-APSK) as requests, derotated by the detector's hypothesis alone::

    P(n) = 2 (f n + r n (n - 1) / 2) + 2^22 [n odd]    (unit 2^-25 cycle)

with f = ``detect_freq`` x 2^8 and r = ``detect_rate`` in 2^-24 cycle. The
2^22 term removes the pi/4 rotation of odd pilot symbols. The mantissa is
bypassed, so the weights are the table values, and the rotated sample is
reduced to 13 bits by ``>>> 7`` (floor).

Each reduced sample R is multiplied by the conjugate pilot symbol
p = (1 - 2 s0) + j (1 - 2 s1), which takes only signs and swaps, and summed
over its block. The non-coherent sum N adds ``|Re v| + |Im v|`` of every
product v over both blocks. For a burst on the detector's hypothesis each
block sum is about 63.5 h, where h is the complex channel gain per unit of
amplitude.

A vectoring CORDIC with 12 micro-rotations, one a cycle, gives angle and
magnitude of each block sum. A negative real part first turns the vector by
half a cycle. The angles use the table atan(2^-i) = 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5 (unit 2^-16 cycle), and the magnitude carries
the CORDIC gain 1.6468.

Two restoring dividers, one quotient bit a cycle, finish the estimation:

* SNR: q = floor(256 L / N) in nine steps, where L is the sum of
  ``|Re| + |Im|`` of both block sums. ``snr_estimate`` = min(q, 255), or 0
  when N = 0.
* Gain: the quotient of 13490 x 2^14 by H = max(M_pre + M_post, 128), MSB
  first. The mantissa m is the first eight quotient bits from the leading one
  on, and s = t - 6 when the leading one is the quotient bit found at step t
  (t from 0). 13490 is 8192 times the CORDIC gain, which makes the normalized
  pilot points 32 (1 + j).
* Slope: S = (A_post - A_pre) x 2^8 / D, truncated toward zero, with the angle
  difference taken as a signed 16-bit value and D = 32 + Nd the distance
  between the centres of the two blocks (n = 15.5 and n = 47.5 + Nd).

The decoding parameters are then::

    linear = f x 2 - r + 2 S,    constant = A_pre x 2^9 - 31 S    (modulo 2^25)

so that P(n) = constant + n (linear + r n) is twice the detector's phase plus
the residual phase A_pre + S (n - 15.5) of the linear interpolation between
the block centres.

.. list-table:: Estimation schedule, in cycles after ``estimate_start``
   :header-rows: 1

   * - Cycles
     - Step
   * - 1 to 64
     - pilot requests, capture bank reads in cycles 2 to 65
   * - 8 to 39, 40 to 71
     - preamble and postamble block sums
   * - 40 to 52, 72 to 84
     - CORDIC on the preamble and on the postamble sum
   * - 73 to 82
     - SNR division, ``snr_estimate`` valid from cycle 84
   * - 85 to 106
     - gain division (21 steps) and slope division (18 steps)
   * - 107
     - decoding parameters
   * - 108
     - ``estimate_done``

SNR estimate
------------

The estimate is the coherence of the pilots: the L1 norm of the coherent block
sums over the sum of the L1 norms of the single products. A noise-free burst
gives 255, noise alone about 40. The expected value rises with the SNR, but 64
pilot symbols leave a spread of about +-25 below 6 dB. Averages of 60 QPSK
bursts from the model:

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - -6
     - -3
     - 0
     - 3
     - 6
     - 10
     - 15
     - 20
   * - mean ``snr_estimate``
     - 133
     - 168
     - 201
     - 223
     - 243
     - 248
     - 254
     - 254

Derotation and normalization
----------------------------

For a data symbol the phase is computed from n alone, in two multiply-add
stages: the slope ``linear + rate n`` and then ``constant + n slope``, both
modulo 2^25. Requests may therefore come in any order. The top eight bits form
the table index, plus 32 on odd n for QPSK bursts (16-APSK data symbols are
not rotated). The table holds 127 sin and 127 cos of the first octant at
half-step angles, so each index stands for the centre of its 1/256 cycle and
the other octants follow by mirroring, swapping and negating.

The weights are ``floor(m |T| / 256)`` with the sign of the table value, and
the sample (a + jb) is multiplied by (c - js)::

    re = a c + b s,    im = b c - a s

The 20-bit results are shifted right by s - 1, rounded half up by one more
halving and saturated to 9 bits. A QPSK point of the channel then lands on
(+-32, +-32), the 16-APSK inner ring on radius 32 and the outer ring on radius
32 x ring ratio / 32.

Demapping
---------

The LLR of a bit is ln P(b = 0) / P(b = 1), positive for 0, in units of 1/4
nat. The scale is fixed: it assumes a noise variance per component of 1 for
QPSK (Es/N0 = 0 dB) and 0.5 for 16-APSK (7.3 dB at ring ratio 2.625), which
is near where the rate-1/2 code works for each. A QPSK LLR then saturates
at about four times the point amplitude and a 16-APSK LLR spans a few ring
distances.

QPSK needs no prior, because with Gray mapping the max-log LLR of one axis does
not depend on the other::

    llr0 = sat31((Z_I + 2) >> 2),    llr1 = sat31((Z_Q + 2) >> 2),    llr2 = llr3 = 0

For 16-APSK the metric of a point x is, in 1/8 nat::

    M(x) = 16 Re(z x*) - 8 |x|^2 + sum over bits of (1 - 2 b) La(b)

with z the normalized symbol. The ring shape k = 2 b3 + b2 is outer 45, outer
15, outer 75 and inner 45 degrees, and b0 and b1 only set the signs of the two
axes. With the constants cos 45 = 724, cos 15 = 989 and sin 15 = 265 (unit
1/1024) and R the ring ratio, the axis terms are::

    alpha_k = (C_k R Z_I) >> 16    outer shapes, C_k = 724, 989, 265
    alpha_3 = (724 Z_I) >> 11      inner shape

and beta_k likewise with the sine and cosine exchanged. The energy term is
E_k = 8 - (R^2 >> 7) for the outer shapes and 0 for the inner one, and the
shape prior T_k = E_k + s2 La2 + s3 La3 with s2, s3 the signs of b2 and b3
in shape k. With A_k = alpha_k + La0 and B_k = beta_k + La1 the maximization
over the sign bits is exact::

    L0 = max_k(alpha_k + |B_k| + T_k) - max_k(|B_k| + T_k - alpha_k)
    L1 = max_k(beta_k + |A_k| + T_k) - max_k(|A_k| + T_k - beta_k)

With F_k = ``|A_k| + |B_k| + E_k`` the shape bits are::

    L2 = max(F_0 + La3, F_2 - La3) - max(F_1 + La3, F_3 - La3)
    L3 = max(F_0 + La2, F_1 - La2) - max(F_2 + La2, F_3 - La2)

Each difference becomes an LLR by ``(d + 1) >> 1`` and saturation to +-31.
The bit's own prior cancels in each difference, so the outputs are extrinsic.

L1 and L3 are L0 and L2 with the axes exchanged and the 15 and 75 degree
shapes swapped. The demapper uses this to compute them with the same metric
unit one cycle later, which is why 16-APSK requests must be at least two
cycles apart. QPSK requests may come every cycle.

Latency
-------

.. list-table:: ``D_SYM`` = 16, request in cycle c
   :header-rows: 1

   * - Cycle
     - Register contents
   * - c + 1 to c + 3
     - request delay (the cheapest place for the three spare cycles)
   * - c + 4
     - request register, pilot requests enter here
   * - c + 5
     - ``estimator_read``
   * - c + 7
     - phase slope
   * - c + 8
     - phase index, ``apriori_request``; sample data arrives
   * - c + 9
     - weights and sample; ``feedback_read``
   * - c + 10
     - rotated sample
   * - c + 11
     - ``symbol_valid``; a priori data arrives
   * - c + 12
     - ring scaling; a priori word
   * - c + 13
     - axis terms, magnitudes, shape priors
   * - c + 14, c + 15
     - maxima of the first and the second pass
   * - c + 16
     - ``llr_valid``

The read of the capture bank (three cycles) and of the feedback bank (two
cycles) are placed so that their data meets the pipeline without extra
registers.

Verification
------------

``tests/units/symbol_path_gen.py`` builds eight slots with a simple burst
generator of its own (QPSK and 16-APSK, K from 32 to 960, ring ratios 84 to
255, offsets -16 to +16, clipping, a short slot that loses its postamble and
an empty slot), runs the models and writes stimuli and expected results into
``build/symbol_path/``. It also checks that the model's hard decisions are
right on the clean high-SNR slots. ``tests/units/symbol_path_tb.v`` drives
both units with behavioural capture and feedback banks and compares
``estimate_done`` timing, ``snr_estimate``, every read, every symbol and every
LLR word and its cycle for 4,096 requests in runs, jumps and pauses, with the
a priori enable toggled between runs, and a reset during an estimation. Run it
from the repository root with Verilator ``--binary --timing`` after the
generator. It prints ``N passed, N failed``.
