Symbol path
===========

The symbol path turns captured samples into channel LLRs for the decoder. It
has two units. ``channel_estimator`` estimates phase, gain and SNR of a burst
from its pilots and afterwards serves symbol requests: each request names a
data symbol, and the unit finds its burst symbol n, reads the sample,
derotates it, scales it to a fixed amplitude and hands it to
``soft_demapper``. The demapper computes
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
     - pulse, exactly 328 cycles after ``estimate_start``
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
     - request of data symbol d, as index 32 + d
   * - ``apriori_request``, ``apriori_address``
     - out
     - 1, 10
     - to the demapper: data symbol d (the request index less 32) is on its way, four cycles after the request register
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
own unit ``clock_gate``. The estimator's gate is open from ``estimate_start`` to
``estimate_done`` and while a request is anywhere in its pipeline, the
demapper's while a symbol or an a priori read is in flight. Nothing else runs,
so both are stopped between bursts and during detection. The estimator's
registers that are written only now and then have gates of their own (see
register gates below).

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
   * - pilot group sums
     - 17-bit signed per component (at most 46,080 in magnitude)
   * - block angle
     - 16 bits, unit 2^-16 cycle
   * - phase slopes G_j and S, corrections c_j
     - signed, unit 2^-24 cycle per symbol, magnitudes of G_j and S below 2^22 and of c_j
       below 2^19. G_0 is kept in 21-bit two's complement, each c_j as a 21-bit quotient
       with the sign of e_j, and 13 c_4 >>> 4 as a magnitude with the sign of e_4, the
       magnitude rounded up for a negative c_4
   * - weighted quotient
     - 25 bits, M times the quotient modulo 2^25, with M = 31, or 13 for block 4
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

The pilots of a burst are the 32-symbol preamble and four blocks of eight
symbols spread through the data (see the burst format in the specification).
A single pair of pilot blocks at both ends of the burst cannot work. A
frequency error of 1/960 cycle per symbol, which the detector's 8-symbol
segments cannot see, turns the phase by one whole cycle between them, and a
linear interpolation between the two measured phases is then flat. We
therefore measure the phase slope across the preamble, use it to predict the
phase of the first short block, which is close, and work outwards block by
block. Each prediction is good to a small fraction of a cycle, so the
measured residual of every block can be taken modulo one cycle without
ambiguity. The data are derotated along one straight phase line through the
preamble centre, whose slope leans on the two far blocks.

Block positions depend only on Nd. Blocks 1 to 3 stand in front of the data
symbols with data index t1 = Nd >> 5, t2 = Nd >> 3 and t3 = (3 Nd) >> 3, and
block 4 follows the last data symbol. Block j (1 to 4) starts at burst index
s_j = 32 + t_j + 8 (j - 1), with t4 = Nd, and carries pilot pattern symbols
8 (j - 1) to 8 j - 1. For a full QPSK burst (Nd = 928) the blocks start at
61, 156, 396 and 984.

The distance from the preamble centre (n = 15.5) to the centre of block j
(s_j + 3.5) is T_j = s_j - 12.

Every pilot symbol goes through the symbol pipeline as a request,
derotated by a phase P(n) of the form used for the data below. The mantissa
is bypassed, so the weights are the table values, and the rotated sample is
reduced to 13 bits by ``>>> 7`` (floor). Each reduced sample R is multiplied
by the conjugate pilot symbol p = (1 - 2 s0) + j (1 - 2 s1), which takes only
signs and swaps, and summed over its group of eight. The non-coherent sum N
adds ``|Re v| + |Im v|`` of every product v over all 64 pilots. For a burst
on the detector's hypothesis each group sum is about 15.9 h, where h is the
complex channel gain per unit of amplitude.

A vectoring CORDIC with 12 micro-rotations, one a cycle, gives angle and
magnitude of each group sum. A negative real part first turns the vector by
half a cycle. The angles use the table atan(2^-i) = 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5 (unit 2^-16 cycle), and the magnitude
carries the CORDIC gain 1.6468. Angle differences and residuals are taken
as signed 16-bit values, that is modulo one cycle into -1/2 to +1/2.

The estimation runs in five steps:

#. **Preamble.** The four quarters of the preamble (n = 0 to 7, 8 to 15, 16
   to 23, 24 to 31) are derotated by the detector's hypothesis alone::

       P(n) = 2 (f n + r n (n - 1) / 2) + 2^22 [n odd]    (unit 2^-25 cycle)

   with f = ``detect_freq`` x 2^8 and r = ``detect_rate`` in 2^-24 cycle.
   The 2^22 term removes the pi/4 rotation of odd pilot symbols. With the
   quarter angles a0 to a3 and the steps d_i = a_i - a_(i-1), the anchor
   phase at the preamble centre and the first slope are::

       A = a0 + ((3 d1 + 2 d2 + d3) >>> 2)    (mod 2^16, unit 2^-16 cycle)
       G_0 = 8 (d1 + 2 d2 + d3)               (unit 2^-24 cycle per symbol)

   A is the mean of the unwrapped quarter angles and G_0 the difference of
   the two half means over 16 symbols. Each step is unambiguous for a
   residual frequency of up to 1/16 cycle per symbol.

#. **Block j = 1 to 4.** The block is derotated on the line through the
   anchor with slope G_(j-1)::

       P(n) = C + n (F + 2 G_(j-1) + r n),    C = 2^9 A - 31 G_(j-1)    (mod 2^25)

   with F = f x 2 - r. Its angle is the residual e_j, the distance of the
   block's phase from the prediction. The correction c_j is the quotient of
   ``|e_j| x 2^8`` by T_j in 21 restoring steps, with the sign of e_j, and
   G_j = G_(j-1) + c_j for j = 1 to 3. The line with slope G_j then passes
   through the anchor and through block j.

#. **Data line.** The slope for the data is::

       S = G_3 + ((13 c_4) >>> 4)

   so the line runs 3/16 of the way towards block 3 and 13/16 towards block
   4. The data symbols are derotated by P(n) = C_d + n (F_d + r n) with::

       F_d = F + 2 S,    C_d = 2^9 A - 31 S    (mod 2^25)

   which is twice the detector's phase plus the residual line
   A + S (n - 15.5). A least-squares line through the anchor would weight
   block j by T_j^2, about 1 : 16 : 144 : 1,024 for any long burst. In the
   model the fixed weights gave the same mean phase error as that line for
   full QPSK bursts, 4% more at K = 300 and 9% more at K = 60 (100 bursts
   each at 1 dB).

#. **SNR.** q = floor(256 L / N) in nine steps, where L is the sum of
   ``|Re| + |Im|`` of all eight group sums. ``snr_estimate`` = min(q, 255),
   or 0 when N = 0.

#. **Gain.** The quotient of 13490 x 2^14 by H = max(M, 128), where M is the
   sum of the eight group magnitudes, MSB first. The mantissa m is the first
   eight quotient bits from the leading one on, and s = t + 1 when the
   leading one is the quotient bit found at step t (t from 0). 13490 is 8192
   times the CORDIC gain, which makes the normalized pilot points 32 (1 + j).

``tests/estimator_reach.py`` checks how far the unwrapping reaches. It
sends bursts from the test transmitter whose frequency lies anywhere within
+-1/32 cycle per symbol of the detector's hypothesis, and compares the phase
line of every data symbol with the true phase. Over 300 full QPSK bursts at
Es/N0 = 1 dB no line strays by more than a quarter cycle, and the mean
distance is 0.017 cycle. The same holds for 16-APSK at K = 960 and 6 dB, for
the shortest QPSK block, and with a residual rate of 8 x 2^-24 cycle per
symbol squared at 3 dB. The price is noise. An 8-symbol block measures its
phase less well than a 32-symbol postamble did: the same comparison on the
two-block model, with every frequency on the grid, gave 0.011 cycle at 1 dB.
A linear interpolation between neighbouring blocks, which we tried first,
gave 0.024 cycle, because every data symbol then leans on one or two short
blocks.

Note that a residual Doppler rate bends the phase between blocks, and the
data line is straight. On full QPSK bursts at 1.6 dB a residual of 4 x 2^-24
cycle per symbol squared already loses bursts without any phase slip, and
a residual of 32 makes block 4 slip. The search grid is therefore limited so that
the residual rate stays within 2 (see the specification's grid rules and
``runs/rate_reach.rst``). Measuring the rate from the four blocks was tried
in the model and lost more bursts at zero residual than it saved.

The estimation follows a fixed schedule, one step after the other.
Pilot requests enter the request register like data requests, eight in a
row for each group, and each group sum is complete 15 cycles after its
first request. The preamble quarters are 16 cycles apart because the CORDIC
takes 13 cycles a group. Each short block can be requested only once the
slope of the block before it is known. Its residual comes 29 cycles after
its pilot line is written, and the division by T_j then takes 21 cycles, so
the blocks are 51 cycles apart and nothing overlaps. A single restoring
divider serves every division, those of the SNR and the gain included
(see the schedule). While it finds a quotient Q one bit a cycle,
it also builds M x Q modulo 2^25 (Horner's rule, one add a step), with
M = 31 for blocks 1 to 3 and M = 13 for block 4. The phase line updates
then take one add each::

    F + 2 D,    C - 31 D    (D = +-Q, mod 2^25)

The unit keeps one phase line (F, C) and updates it in place. It starts as
the detector's line (F, 0) for the preamble, and its constant becomes 2^9 A
once the anchor is known. Each update adds a slope change D to the slope
part and subtracts 31 D from the constant: G_0 turns it into the pilot line
of block 1, c_j into that of block j + 1, and finally (13 c_4) >>> 4 into
the data line. For block 4 the weighted quotient is 13 c_4, and its top
bits give the data line's correction, which then takes one more pass of 21
cycles through the same multiplier to form 31 D. G_0 goes through such a
pass without a division.

.. list-table:: Estimation schedule, in cycles after ``estimate_start``, with t_j = 101 + 51 (j - 1) for block j
   :header-rows: 1

   * - Cycles
     - Step
   * - 0
     - detector results taken, Nd, thresholds t2 + 32 and t3 + 32, the detector's line (F, 0)
   * - 2 to 9, 18 to 25, 34 to 41, 50 to 57
     - preamble quarter requests, capture bank reads one cycle later
   * - 17, 33, 49, 65
     - quarter sum complete, CORDIC load
   * - 30, 46, 62, 78
     - quarter angle, step d_i, anchor and G_0 sums
   * - 79
     - constant 2^9 A written, multiplication of G_0 by 31 (cycles 80 to 100)
   * - t_j
     - pilot line of block j written, with G_0 for j = 1 and with c_(j-1) after that
   * - t_j + 1 to t_j + 8
     - pilot requests of block j, reads one cycle later
   * - t_j + 16
     - group sum complete, CORDIC load
   * - t_j + 29
     - residual e_j, division by T_j (cycles t_j + 30 to t_j + 50), M = 13 for j = 4
   * - 271 to 281
     - SNR division (9 steps), ``snr_estimate`` valid from cycle 282
   * - 305
     - 13 c_4 >>> 4 taken from the weighted quotient, multiplication by 31 (cycles 306 to 326),
       gain division (21 steps, cycles 306 to 326)
   * - 327
     - data line (F_d, C_d) written
   * - 328
     - ``estimate_done``

Blocks 1 to 4 start at cycles 101, 152, 203 and 254.

The divider's subtractor and remainder are 21 and 20 bits wide, as the SNR
and gain divisions need, and a division by T_j uses their low bits only,
because its remainder stays below T_j. Its three kinds of division never
overlap. The SNR division falls between the divisions of blocks 3 and 4,
and the gain division waits until the last pass by 31, which uses the
weighted quotient but neither the subtractor nor the remainder. During that
pass the data line's correction D stays in the slope quotient register,
which rotates its 21 bits once and holds D again at cycle 327, where the
update reads it. The gain division's bits go only to the SNR and gain
quotient register, which holds the mantissa and shift from its last step at
cycle 326. They are first used by data requests, after ``estimate_done``.
``snr_estimate`` has its own register under the unit gate, written at cycle
281 and cleared by reset, so the gain division does not disturb it.

SNR estimate
------------

The estimate is the coherence of the pilots: the L1 norm of the eight
coherent group sums over the sum of the L1 norms of the single products.
A noise-free burst on its frequency bin gives 252 to 255, or 249 with
pilots only a few LSB strong, because the reduced pilot products round near
an axis. Off its bin it gives less (223 to 238 at a residual frequency of
2,048 units), because the preamble quarters are derotated by the
detector's hypothesis alone. Noise alone gives about 90 (57 to 131 in 40
noise slots). The expected value rises with the SNR, but 64 pilot symbols leave a
spread of about +-25 below 6 dB. Averages of 60 full QPSK bursts from the
model, with frequencies anywhere within half a bin of the hypothesis
(``tests/estimator_reach.py --snr-table``):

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
     - 147
     - 176
     - 201
     - 222
     - 234
     - 242
     - 247
     - 249

Derotation and normalization
----------------------------

A data request first finds its burst symbol n: the data index d is compared
with t1, t2 and t3, and n = 32 + d + 8 k, where k is the number of
thresholds that d reaches. The phase is then computed from n alone, in two
multiply-add stages: the slope ``F_d + rate n`` and then ``C_d + n slope``,
both modulo 2^25. Requests may therefore come in any order. The top eight bits form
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

Register gates
--------------

A register that holds its value while its clock runs costs a multiplexer in
front of every flop, and most of the estimator's registers are written in a
few cycles of a burst only. Each group of them therefore gets a
``clock_gate`` of its own, behind the unit gate and open exactly in the
cycles that write the group, with ``scan_en`` as its test enable. Since
every group sits behind the unit gate, nothing in the unit is clocked during
detection, although ``sample_valid`` also marks the detector's reads. Its flops have no hold path, and a data select
remains only where a group takes more than one value. The unit gate keeps
the symbol pipeline, whose registers are written in every cycle, and the
small control registers.

.. list-table:: Group gates of ``channel_estimator``
   :header-rows: 1

   * - Gate
     - Open in the cycles of
     - Registers
   * - ``u_burst_gate``
     - ``estimate_start``
     - ``offset``, ``rate``, ``data_count``, ``second_threshold``, ``third_threshold``
   * - ``u_sample_gate``
     - ``sample_valid``
     - ``sample_real``, ``sample_imag``
   * - ``u_term_gate``
     - ``estimate_start``, ``term_valid``
     - ``block_real``, ``block_imag``, ``noncoherent``
   * - ``u_coherent_gate``
     - ``estimate_start``, ``group_load``
     - ``coherent``
   * - ``u_rotation_gate`` (in the CORDIC)
     - ``load``, ``running``
     - ``x``, ``y``, ``z``, ``step``, ``running``
   * - ``u_angle_gate``
     - ``estimate_start``, ``group_angle``
     - ``angle_offset``, ``anchor``, ``magnitude_sum``
   * - ``u_preamble_gate``
     - ``quarter_angle``, ``slope_again``
     - ``preamble_slope``
   * - ``u_divider_gate``
     - a load or a step of the divider
     - the divider, the weighted quotient, the gain mantissa and shift
   * - ``u_linear_gate``
     - ``estimate_start``, ``block_begin``, ``data_ready``
     - ``linear``
   * - ``u_constant_gate``
     - as ``u_linear_gate``, and ``anchor_ready``
     - ``constant``

Some gates also open in cycles in which a register of their group has
nothing to take. What it takes there is never read, so no output depends on
it:

* the block sums take a term at ``estimate_start``, and the next term starts
  a new group;
* ``angle_offset`` is written with 0 at the angle of a short block, where it
  is 0 already, and ``anchor`` takes the angles of the short blocks after
  ``anchor_ready`` has read it;
* ``preamble_slope`` is cleared at the angle of the first quarter instead of
  at ``estimate_start``, and nothing reads it in between;
* in the divider's gate every register steps in each cycle that loads none
  of it, also while its own division is idle (the remainder during a pass by
  31, the slope and weighted quotients during the SNR division, the SNR and
  gain quotient during the division of block 4). Each division loads what it
  reads. The phase line takes the quotients of blocks 1 to 4 before the next
  division starts, and D after the pass by 31, which returns it to the slope
  quotient register unchanged. The divisor register takes T_j of the present
  block in every cycle;
* the thresholds are taken at ``estimate_start`` from the block length
  rather than one cycle later from ``data_count``.

Nothing is shared between requests, so they may still come in any order and
every latency above stays as it is.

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
   * - c + 1
     - request index and the thresholds it reaches (``index >= t_j + 32`` or ``index < 32``)
   * - c + 2
     - burst position ``n = index + 8 x segment`` and the segment
   * - c + 3
     - delay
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

``tests/units/symbol_path_gen.py`` builds eighteen slots with a simple burst
generator of its own, which places the pilot blocks and the data symbols with
the model's ``block_starts`` and ``burst_position``. The slots cover QPSK and
16-APSK, K from 32 to 960, ring ratios 84 to 255, offsets -16 to +16,
clipping, a short slot that loses its last pilot block and an empty slot.
Eight of them are clean bursts whose frequency lies off the detector's
hypothesis by +-68, +-34 and random amounts within +-2048 (1/32 cycle per
symbol), among them QPSK and 16-APSK at K = 32, where block 1 stands right
behind the preamble or one symbol later. Across the slots G_0 and c_4 take
both signs, so the two's complement pass of G_0 and the rounding of
13 c_4 >>> 4 toward minus infinity are both exercised. The eight group
magnitudes of the two strongest slots (channel gains 2,000 and 1,500, both
clipped) add up to more than 2^18, and those of the others stay below 2^17,
so the last slot is a strong QPSK burst without clipping (channel gain 850, 25 dB) whose sum of
179,386 sets bit 17 of the gain divisor. The script runs the models, writes
stimuli and expected results into ``build/symbol_path/`` and checks that the model's hard decisions are right on the clean high-SNR slots.
``tests/units/symbol_path_tb.v`` drives both units with behavioural capture
and feedback banks. It compares the ``estimate_done`` timing, ``snr_estimate``,
every pilot read of the estimation at its scheduled cycle, every data read,
every symbol and every LLR word and its cycle for 9,216 requests in runs,
jumps and pauses, with the a priori enable toggled between runs. A few jumps
go to request indices outside the data, which the unit maps modulo 1024 like
the model. A reset in the middle of the first estimation must cancel it: no
``estimate_done``, no read and an SNR estimate of 0.

The testbench also compares the enable of ``u_divider_gate`` in every cycle
out of reset with the estimation schedule. The gate must be open in the
load cycle and the steps of each division (142 cycles per estimation) and
shut in every other cycle, the data requests after ``estimate_done``
included. A gate that opens too often changes no output, because each
division loads what it reads and the mantissa and shift stay frozen after
the gain division, so only this check can see it. Run the test from the
repository root with ``make unit-symbol-path``, which runs the generator and
then Verilator ``--binary --timing``. It prints ``N passed, N failed``.
