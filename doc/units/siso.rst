SISO decoder
~~~~~~~~~~~~

``siso_decoder`` is the max-log-MAP engine of the turbo decoder. It decodes
one half-iteration at a time: ``turbo_control`` streams the N = K + 3 trellis
steps of one constituent code into it, one step a cycle, and takes back an
extrinsic value, a hard decision and a parity extrinsic value for every step.
The engine uses a sliding window of W = 32 steps. Three state-metric
recursions run side by side, each one trellis step a cycle: a training
recursion that runs backwards over each window from uniform metrics, the
forward recursion, and the backward recursion that produces the soft outputs.
They are fed from one window buffer, so the results come out window by
window, each window in reverse order.

The unit contains these modules:

=========================== ==================================================
Module                      Contents
=========================== ==================================================
``siso_decoder``            control, input register, unit clock gate
``siso_branch_buffer``      32-row window buffer of the step inputs and tags,
                            a clock gate a row
``siso_state_metric``       one recursion: add, compare, select for 8 states
                            (three instances: training, forward, backward)
``siso_alpha_buffer``       32-row buffer of the forward metrics, a clock gate
                            a row
``siso_llr_unit``           soft outputs, four pipeline stages
=========================== ==================================================

Ports
^^^^^

Besides ``clk``, ``rst_n`` and ``scan_en``:

=========================== ===== ====== ========================================================
Port                        Dir   Width  Meaning
=========================== ===== ====== ========================================================
``siso_start``              in    1      pulse, starts a half; only while ``siso_busy`` is low
``siso_steps``              in    10     N, read with ``siso_start``, 35 to 1023
``step_valid``              in    1      steps 0 to N-1 on consecutive cycles, the first in the
                                         cycle of ``siso_start`` or any cycle after it
``step_systematic``         in    6      Ls, signed
``step_parity``             in    6      Lp, signed, 0 when punctured
``step_apriori``            in    8      La, signed
``step_tag``                in    10     returned with the step's result
``result_valid``            out   1      one result; the data outputs hold between results
``result_step``             out   10     k, the step's index in the half
``result_tag``              out   10     tag of the step
``result_sum``              out   9      A = Ls + La' of the step (see below)
``result_extrinsic``        out   8      sat8(floor(3 (APP - Ls - La') / 4))
``result_hard``             out   1      1 when APP < 0
``result_parity_extrinsic`` out   8      sat8(floor(3 (APPp - Lp) / 4))
``siso_done``               out   1      pulse, the cycle after the last result
``siso_busy``               out   1      from the cycle after ``siso_start`` to ``siso_done``
=========================== ===== ====== ========================================================

Trellis and branch metrics
^^^^^^^^^^^^^^^^^^^^^^^^^^

The code is the 8-state recursive code with feedback 13 and feedforward 15
(octal). The state holds {a(k-1), a(k-2), a(k-3)} with a(k-1) in bit 2, as in
the model's code module. From state s, input u gives a = u xor s[1] xor s[0],
parity p = a xor s[2] xor s[0] and next state {a, s[2:1]}. The two branches
that leave a state have opposite inputs, and so do the two that end in one.
Tail steps are ordinary steps to the decoder.

The input register (the gamma register, one clock edge after ``step_apriori``)
holds two terms per step:

* A = Ls + La', 9 bits signed (-159 to 158), where La' is La with the value
  -128 taken as -127;
* Lp, 6 bits signed.

The branch metric of a branch with input u and parity p is
g(u, p) = (u = 0 ? A : 0) + (p = 0 ? Lp : 0). Ls and La therefore enter in
the same LSB as La, and APP = A + Le, where Le is the difference of the two
maxima without the A term. The extrinsic output is Le itself, scaled.

State metrics
^^^^^^^^^^^^^

Metrics are 10-bit modulo numbers. Each state takes the larger of its two
candidates (metric of the other state plus branch metric), decided by bit 9
of the wrapped difference first - second: the first wins when the bit is 0,
so ties go to the first. The first candidate is the branch from the state
with bit 0 clear in the forward recursion and the branch with input 0 in the
backward recursions.

A modulo compare is right while the true difference of the two candidates is
at most 511. That difference is the spread of the metrics plus the spread of
the branch metrics, and it reaches 512 only for A = -160 together with
Lp = -32, which is why La = -128 is read as -127. A search over input
sequences at the ends of the ranges found a largest spread of 320 and a
largest candidate difference of 511 with that rule. The unit testbench also
decodes every half of its stimuli a second time with unbounded integers and
finds the same results.

Start vectors:

============================== ===================================================
Case                           Metrics
============================== ===================================================
known state (trellis start,    state 0 at 0, the other seven at -128
terminated end)
training start                 all 0
============================== ===================================================

The recursion loop
^^^^^^^^^^^^^^^^^^

In each ``siso_state_metric`` the metric register, the eight add-compare-
select circuits and a load multiplexer form a one-cycle loop. The branch
terms A, Lp and A + Lp come from registers, so the loop holds one 10-bit add,
one 10-bit compare and two multiplexers. No clock-gate enable or operand
isolation is placed on it: the metric registers are clocked in every cycle
of a half, and only the unit clock gate stops them. The load multiplexer
puts in a start vector or, for the backward recursion, the training
recursion's last result.

Window schedule
^^^^^^^^^^^^^^^

The steps are counted on a grid of 32-step slots that ends on the last step,
or one step after it when N is odd. Every window then starts on an even step,
so the two steps of a 16-APSK symbol come out one after the other, and only
the first window is short: it has r0 = (N' - 1) mod 32 + 1 steps, where N' is
N rounded up to even. For N = 35, N' = 36 and the windows are steps 0 to 3,
4 to 35 (the last without its step past the end). Window w (w = 0 at the
start) arrives in slot w + 1. In slot s:

================ ========================== =====================================
Recursion        Window                     Direction, start
================ ========================== =====================================
input            s - 1                      forward, into the buffer
training         s - 2                      reverse, from 0 (last window: known)
forward          s - 3                      forward, from the known state at step 0
backward         s - 4                      reverse, from the training result of
                                            window s - 3 (last window: known)
================ ========================== =====================================

For an odd N the recursions run over the step past the end and then load
the known state, so the last window starts from state 0 after step N-1, and
the result of that step is not issued.

The training result of a window is the backward metric at its first step,
which is where the window before it ends. It goes straight from the training
recursion's adders into the backward recursion's register in the last cycle
of the training pass, so no extra register holds it. The backward recursion
issues one result per cycle; only the short first window leaves a gap of
32 - r0 cycles.

Buffers
^^^^^^^

The branch buffer has 32 rows and each row three generations of
{tag, Lp, A} (25 bits). A counter addresses the rows in the order 0 to 31 in
even slots and 31 to 0 in odd slots. Every cycle of a half the addressed row
is read and shifted by one generation, and the input register fills the
newest generation. Since a row is addressed at slot offset i and in the next
slot at offset 31 - i, the newest generation is read one slot after it was
written in reverse order (training), the middle one two slots later in
forward order (forward recursion) and the oldest three slots later in
reverse order (backward recursion). The read ports are registered, with
A + Lp added on the way.

The alpha buffer has 32 rows of 70 bits: the forward metrics of a step
against state 0, seven signed 10-bit values (the spread bound keeps them in
range). The forward recursion writes the row that the backward recursion
reads in the same cycle, one cycle behind the branch buffer's row order.

Each row of either buffer is written once in 32 cycles, so every row has a
clock gate of its own (``clock_gate``, enable = access and row match), and
the flops hold no multiplexer. Synthesis keeps every register with its
enable, so it infers no gate for these rows by itself. The row gates sit
behind the unit clock gate and are held open by ``scan_en`` in scan shift.
The enable comes from the row register through a 5-bit compare, so it is
settled early in the cycle.

Every step stays in the unit for three slots, and with one result a cycle no
schedule with a training pass of W steps holds fewer (see Latency). The
sizes follow:

======================= ============ ======
Buffer                  Bits a row   Bits
======================= ============ ======
branch buffer           3 x 25       2,400
alpha buffer            70           2,240
======================= ============ ======

Tags and step indices
^^^^^^^^^^^^^^^^^^^^^

Only what the schedule can't give again travels with a step. The step index
k of a result follows from the slot counter: the backward recursion handles
window s - 4 in slot s, row by row in reverse, so at offset o it has step

    k = 32 (s - 4) + (r0 - 1) - o

(for N = 35, r0 = 4: slot 4 gives steps 3 to 0 at offsets 0 to 3, slot 5
gives 35 to 4). The step past the end of an odd N is the one at offset 0 of
the last window, which is not issued. The index is formed in the cycle the
backward recursion reads the oldest generation, and goes through the soft-
output pipeline with the tag. The tag holds what ``turbo_control`` can't
recompute: the a priori value La (code 1) or the permuted address pi(k)
(code 2), 10 bits. ``result_sum`` returns A, so the caller gets the
systematic LLR back as Ls = A - La'.

Soft outputs
^^^^^^^^^^^^

``siso_llr_unit`` works on the backward recursion's register (beta(k+1)), the
forward metric from the alpha buffer (alpha(k)), the step's A and Lp, and
carries the step's index and tag alongside:

======= ===============================================================================
Stage   Operation
======= ===============================================================================
1       beta against state 0 (10 bits), the 16 branch sums alpha + beta (11 bits)
2       the largest sum of each (input, parity) group, M00, M01, M10, M11
3       X0 = max(M00 + Lp, M01), X1 = max(M10 + Lp, M11),
        P0 = max(M00 + A, M10), P1 = max(M01 + A, M11) (12 bits)
4       Le = X0 - X1 and Lpe = P0 - P1 (13 bits), sat8(floor(3 x / 4)) of each,
        hard = (A + Le < 0); output registers, with k, the tag and A
======= ===============================================================================

Each group holds four of the sixteen branches. The scaled value is built
from bits 9 to 2 of 3x, because floor(3x/4) leaves the 8-bit range exactly
when x > 170 or x < -170.

Latency
^^^^^^^

The last result is issued 3W + 6 = 102 cycles after the last ``step_valid``,
and 103 for odd N. The step in the input register is read by the training
recursion one cycle later, the backward recursion handles the last window
two slots after the training pass, and the output stage adds four cycles.

No design with one result a cycle and a training pass of W steps can end
within 2W + 30 cycles. The window before the last two needs the training
pass over the second-to-last window, which can end no earlier than W cycles
after that window's last step. From then on all of its results and those of
the last two windows, at least 2W + 1 more, are still to be issued one a
cycle, so the last one comes at least 3W - 1 cycles after the last step.
The unit comes within 7 cycles of that bound. A half therefore takes
N + 103 cycles from the first step to ``siso_done`` at most (1,066 at
K = 960).

Control
^^^^^^^

``siso_start`` stores N and sets ``siso_busy``. The first ``step_valid``,
which may come in the cycle of ``siso_start`` (r0 is then taken from
``siso_steps`` directly, not from the stored N), starts the slot counter at
64 - r0, so that step 0 sits at the offset of the
short first window. The counter then runs every cycle until ``siso_done``.
All start and load events are decoded from it:

======================= =========================================================
Event                   Counter (slot, offset) in the cycle of the recursions
======================= =========================================================
training load           offset 0; known state when slot = L + 2, else 0
backward load           offset 0; known state when slot = L + 4, else training
forward load            slot < 3, or slot 3 and offset <= 32 - r0
step past the end       odd N, offset 1 in slot L + 2 (training), L + 4 (backward)
backward result valid   slot 4 to L + 4, offsets below r0 in slot 4
last result             slot L + 4, offset 31
======================= =========================================================

Here L = (N' - 1) / 32, the index of the last window. The unit clock gate is
open while ``siso_busy`` or ``siso_start`` is high. Control registers have an
asynchronous reset. The buffers, metric registers and data pipeline have
none, because nothing issues them before a half has written them.

Verification
^^^^^^^^^^^^

``tests/units/siso_vectors.py`` writes halves of random inputs, inputs at
the ends of their ranges and noisy terminated codewords with a priori values,
N from 35 to 963, odd, even and multiples of 32, with the model's results in
output order and a random 10-bit tag for each step. Every fourth half sends
step 0 in the cycle of ``siso_start``, half 4 (N = 65, r0 = 2) right after a
half with r0 = 32. ``tests/units/siso_tb.v`` compares each result as one
word (k, A, tag, extrinsic, hard decision, parity extrinsic) in output order,
and checks the result count, the done pulse and the latency of each half.
At commit e375e60 it passes with 9,394 checks in Verilator, in four-state
simulation, and from three random start states of the unit's registers. An
inverted select in the recursions, a known-state vector of -64 instead of
-128, a step index with its sign flipped or A taken one stage early makes
it fail.

Synthesis
^^^^^^^^^

In the block's synthesis at commit e375e60 (slow corner, 10 ns) the unit
has 14,684 cells: 8,201 logic cells, 5,456 flops and 65 clock gates, in
360,808 um2. Release 1.1 had 30,965 cells, 20,788 of them logic, 6,828
flops and one gate, in 554,038 um2. The flops divide as below.

==================== =========
Part                 Registers
==================== =========
branch buffer        2,485
alpha buffer         2,240
soft outputs         418
recursions (three)   240
control and input    73
total                5,456
==================== =========

The buffers' rows hold 70 to 75 flops behind each row gate, and their flops
carry no multiplexer, so most of the remaining logic is the read
multiplexers, the soft outputs and the recursions. The branch buffer's
registers are its 2,400 bits and the 85 bits of its three read ports. The
recursion loops are the same as before the change. Synthesis drops the
three top bits of ``result_sum``, which the caller does not read.
