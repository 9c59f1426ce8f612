Burst loop
~~~~~~~~~~

The loop takes one captured slot at a time through detection, estimation and
turbo decoding, and hands the result to the output. Three modules do the
work. ``turbo_control`` sequences the slot and runs the half-iterations: it
requests symbols from the symbol path, reads the a priori values through the
permutation table and the extrinsic banks, feeds the SISO one trellis step a
cycle and writes its results back. ``crc_check`` checks the CRC-16 of the hard
decisions of every code-2 half. ``decoded_output`` is the AXI4-Stream master
that packs the decisions and sends the status word. ``turbo_control`` owns the
ports of ``u_permutation_table``, ``u_extrinsic_bank0``, ``u_extrinsic_bank1``
and ``u_feedback_bank``, and muxes the other users of those ports onto them.

Slot sequence
^^^^^^^^^^^^^

The sequencer is a small state machine behind its own clock gate, which
stops its clock while it waits for a slot, the detector or the SISO. Everything
else in ``turbo_control`` sits behind the unit clock gate, which is open only
from the start of estimation to the end of the last half, so the unit draws
almost nothing while the detector searches.

=============== ===================================================== =====================================
State           Action                                                Leaves when
=============== ===================================================== =====================================
IDLE            ``loop_idle`` = 1                                     ``slot_pending``
TAKE            ``slot_take`` pulse                                   next cycle
DETECT_START    ``detect_start`` pulse (the snapshot is valid now)    next cycle
DETECT          wait                                                  ``detect_done``: to ESTIMATE_START if
                                                                      ``detect_found``, else to FINISH
ESTIMATE_START  ``estimate_start`` pulse                              next cycle
ESTIMATE        16-APSK: zero the three tail words of the feedback    ``estimate_done`` seen and the tail
                bank                                                  words written
LAUNCH          ``siso_start`` pulse, half counters start             next cycle
HALF            steps and results stream                              ``siso_done``
HALF_END        the last bank writes go out                           writes drained: code 1 to LAUNCH
                                                                      (code 2), or DRAIN_WAIT while the
                                                                      output is busy; code 2 to CRC_END
CRC_END         ``crc_end`` pulse                                     next cycle
CRC_WAIT        wait for the verdict                                  ``crc_done``: pass or limit reached
                                                                      to FINISH, else LAUNCH (code 1)
DRAIN_WAIT      wait                                                  ``output_busy`` low
FINISH          wait                                                  ``output_busy`` low
RELEASE         ``slot_release`` and ``output_start`` pulses          next cycle, to IDLE
=============== ===================================================== =====================================

An iteration is a code-1 half followed by a code-2 half. The first code-1 half
of a burst reads no a priori values and drives ``apriori_enable`` low, and the
demapper forces its own a priori values to zero then. Decoding stops after the
first code-2 half whose CRC passes, or after ``cfg_iterations`` iterations.
The status word is assembled in RELEASE from the detector's held results, the
SNR estimate, the slot's config error flag, the iteration count and the held
CRC verdict, and ``decoded_output`` latches it together with the channel ID and
K, so the snapshot can be released in the same cycle.

Timeline of a burst
^^^^^^^^^^^^^^^^^^^

For the block's largest case (30 hypotheses on three lanes, K = 960) the
phases take:

=============================== ======================================= ===========
Phase                           Cycles                                  At K = 960
=============================== ======================================= ===========
IDLE to DETECT                  3                                       3
Search                          ceil(H/LANES) x 1,056 + 2 LANES + 17    10,583
Estimation                      1 + 328                                 329
Iteration                       2 (K + 3) + 2 x 19 lead-in + 2 x 103    2,179
                                SISO tail + drains and CRC verdict
FINISH and RELEASE              2                                       2
=============================== ======================================= ===========

The iteration figure was measured in the unit testbench with the SISO's RTL
(1,085 cycles from ``siso_start`` to ``siso_done`` for one half). A burst
that stops after n iterations thus takes 10,917 + 2,179 n cycles, against
the budget of 34,000/LANES + 2,300 n = 11,333 + 2,300 n. The margin is 537
cycles for n = 1 and 900 cycles for n = 4 (19,633 against 20,533, and 367
under the cap of 20,000). Search and SISO tail are what the detector and the
SISO take; the rest is fixed by this unit.

Note that four lanes would not fit their budget at one iteration any more.
The search would take 8,473 cycles, so one iteration would end after
8,807 + 2,179 = 10,986 cycles, 186 over 10,800. The estimation reads its
five pilot groups one after the other (see the symbol path), and a lane
count of four would need it about 200 cycles shorter.

The output drain of a burst overlaps the next slot's detection, so in a steady
stream the interval between successive status words is the loop time above.
Note that the status word leaves 35 cycles per data word after the burst's
decoding ends (about 1,050 cycles at K = 960 without backpressure), so for a
burst that finds the loop idle the time from capture to its status word is
the loop time plus that drain.

Half schedule
^^^^^^^^^^^^^

A half streams N = K + 3 steps into the SISO on consecutive cycles. Three
counters run through the steps, each started from the issue counter at a fixed
distance so that every source of a step arrives in the same cycle T(k), the
cycle in which ``step_valid`` is high for step k. With LAUNCH in cycle L,
T(k) = L + 19 + k.

==================== ============ =========================================================
Cycle                Counter      Action for step k
==================== ============ =========================================================
T - 18               issue        symbol decode from k
T - 17                            ``symbol_request``, ``symbol_index`` (registered)
T - 16 .. T - 2                   symbol path (D_SYM = 16)
T - 1                             ``llr_valid``, LLRs into the hold register
T - 4                a priori     code 2: permutation table read at k
T - 2                             code 2: bank 1 read at pi(k) (address straight from the
                                  table's read data); code 1: bank 0 read at k
T                    step         ``step_valid``; a priori and code-2 systematic LLR straight
                                  from the bank's read data; channel LLRs from the hold
                                  register
==================== ============ =========================================================

The a priori path therefore takes five clock edges from the index register to
the SISO's gamma register: two for the table, two for the bank and one into
the SISO. No register sits between the bank's read data and the SISO, and
the only logic is the code select and the zero force. The first code-1 half
and every tail step (k >= K) make no table or bank access at all: their read
enables are computed one cycle ahead and registered with the address, and
the a priori value is forced to zero.

Step assembly
^^^^^^^^^^^^^

The systematic and parity LLRs of a step come from the coded stream, whose
order is sys(k), par(k) for k < K, then x1(K), z1(K) .. x1(K+2), z1(K+2), then
the code-2 tail likewise. Parity is zero where the puncturing pattern sends
the other code's parity: code 1 takes it where pattern bit (k mod 16) is 0,
code 2 where it is 1. Tail steps are never punctured. In a code-2 half the
systematic LLR of k < K comes from bank 1 at pi(k), stored there by the
preceding code-1 half, and the symbols give only the parity.

================== ============================ ================================================
Modulation         Requests                     LLRs of step k
================== ============================ ================================================
QPSK               every step, symbol 32 + k    llr0, llr1 of the hold register
                   (code-2 tail: 32 + k + 3)
16-APSK            even issue steps, symbol     k even: llr0, llr1; k odd: llr2, llr3 of the
                   32 + k/2 (code-2 tail:       hold register
                   32 + k/2 + 1)
16-APSK code-2     K: symbol K/2 + 1;           K: llr2, llr3 of the hold register;
tail               K + 2: symbol K/2 + 2        K + 1: llr0, llr1 of ``llr_bits`` directly;
                                                K + 2: llr2, llr3 of the hold register
================== ============================ ================================================

The code-2 tail of 16-APSK starts in the middle of symbol K/2 + 1, so steps K
and K + 1 need different symbols in consecutive cycles. Since the demapper
takes a request at most every other cycle, we request symbol K/2 + 2 one cycle
later than its first step needs, and that step takes the LLRs from
``llr_bits`` in the cycle they arrive. Requests stay two cycles apart.

The tag that travels through the SISO with each step carries what the result
needs and the schedule can't give again. The SISO returns the step index k
(``result_step``) and A = Ls + La' (``result_sum``) beside it.

====== =================================================================
Code   ``step_tag``
====== =================================================================
1      [7:0] a priori value (Le2), the same value as ``step_apriori`` (zero
       in the first half), [9:8] zero; systematic LLR at the result:
       Ls = A - La', where La' is Le2 with -128 read as -127
2      [9:0] pi(k)
====== =================================================================

Extrinsic banks
^^^^^^^^^^^^^^^

In each half one bank is only read and the other only written, and the roles
swap every half. Results for tail steps are dropped.

========= ======================== ============================== ==========================================
Half      Reads                    Writes                         Word
========= ======================== ============================== ==========================================
code 1    bank 0 at k              bank 1 at k                    [13:8] systematic LLR, [7:0] Le1
code 2    bank 1 at pi(k)          bank 0 at pi(k)                [14] hard decision, [7:0] Le2
========= ======================== ============================== ==========================================

Bits that a word does not use are written as zero. The write follows the
result by one cycle, from a register. The code-2 write address is pi(k) from
the tag, since the table is read for a new step every cycle and can't give
it again. After the last
code-2 half, bank 0 holds the decisions in natural order. The permutation
table must hold a permutation of 0 .. K-1 in its first K entries. Any other
table leaves words unwritten that the next half reads, and their contents are
then whatever an earlier burst or the power-up left.

Feedback bank
^^^^^^^^^^^^^

Only 16-APSK bursts use the feedback bank. Word n holds the a priori values
of the four coded bits of data symbol n, byte b for bit b (llr_b), so steps
2m and 2m + 1 share word m: bytes 0 and 1 are the systematic and parity bytes
of step 2m, bytes 2 and 3 those of step 2m + 1.

======================= ============================================================
Writer                  Bytes
======================= ============================================================
ESTIMATE                words K/2, K/2 + 1 and K/2 + 2 (the tail symbols), all zero
First code-1 half       whole words: systematic byte sat8(Le1 + Le2), parity byte
                        ``result_parity_extrinsic`` where code 1 owns the parity,
                        zero where code 2 owns it
Later code-1 halves     systematic byte, and the parity byte where code 1 owns it
Code-2 halves           the parity byte where code 2 owns it
======================= ============================================================

Le2 is the a priori value of the step, which comes back in the tag. The zero
words and bytes are our addition to the plan's rules: the first code-2 half
reads symbols whose code-2 parity bytes no half has written yet, and the tail
symbols are never written by a half, so without them the demapper would use
an earlier burst's values (or random contents after power-up). Tail bits keep
a zero a priori value in every half.

The SISO returns results window by window, reversed within a window, and
every window starts on an even step, so the two steps of a symbol arrive one
after the other. The first is parked in a 16-bit register, and the second
forms a single byte-masked write of the whole word. A write with an empty
mask is not issued. The write waits in its register while the demapper reads, which
takes the port in every cycle that it wants. Reads come at most every other
cycle, so a write waits at most one cycle, and the next pair is complete two
results later.

A half reads symbol m about 17 cycles before step 2m enters the SISO and
writes it after both results of the symbol came back, which is after the
whole window that holds them was received. A half's reads therefore see
only the writes of earlier halves, and the halves never overlap: a half
starts only after the previous one's last write.

Memory schedule
^^^^^^^^^^^^^^^

=================== ================================ ================================ ================== =====================
Phase               Permutation table                Extrinsic bank 0                 Extrinsic bank 1   Feedback bank
=================== ================================ ================================ ================== =====================
IDLE                table load (``perm_write``)      output drain reads               idle               idle
DETECT              idle                             output drain reads               idle               idle
ESTIMATE            idle                             output drain reads               idle               3 writes (16-APSK)
code 1, first       idle                             output drain reads               writes at k        demapper reads,
                                                                                                         writes
code 1, later       idle                             reads at k                       writes at k        demapper reads,
                                                                                                         writes
code 2              reads at k                       writes at pi(k)                  reads at pi(k)     demapper reads,
                                                                                                         writes
=================== ================================ ================================ ================== =====================

Nothing collides. The table is loaded only while ``loop_idle`` is high, and
the loop reads it only in code-2 halves. The output drain reads bank 0 from
the end of a burst until its last data word is sent. In that time the loop
can run the next burst's detection, estimation and first code-1 half, none of
which touch bank 0, and the first code-2 half waits in DRAIN_WAIT until the
drain is done. A long stall of ``m_axis_tready`` therefore stalls the loop
there and nowhere earlier. Within a half each bank has one reader or one
writer. On the feedback bank the demapper's read wins and our write waits one
cycle. The request inputs of every macro come from registers through one
level of AND-OR or a 2:1 mux: bank 1's read address is the table's read data
register, which is the planned exception on the a priori path.

CRC check
^^^^^^^^^

The CRC-16 (x^16 + x^12 + x^5 + 1) of the block passes when the remainder of
the whole block, CRC included, is zero. The decisions of a code-2 half arrive
in interleaved order, so ``crc_check`` uses the linearity of the CRC: the
decision at block position j = pi(k), when it is 1, adds x^(K-1-j) mod g(x) to
a running XOR, and the block passes when the sum is zero. The exponent is
split into e = 32a + b. A 32-entry constant table gives x^(32a) mod g(x), the
product with x^b is a shift of up to 31 places, and a fixed XOR network
reduces the 47-bit result mod g(x). The shift takes the place of the second
table of the plan, whose entries x^b are single bits before reduction.

============ ========================================================
Cycle        Stage
============ ========================================================
v            ``crc_valid``, ``crc_position`` j, ``crc_hard``
v + 1        exponent K - 1 - j (10 bits) for a decision that is 1
v + 2        table entry and shift amount
v + 3        shifted, reduced term XORed into the remainder
e            ``crc_end``, at or after the last valid
e + 4        ``crc_done`` pulse and ``crc_pass``, held until ``crc_clear``
============ ========================================================

``turbo_control`` feeds ``crc_check`` from its bank-0 write register, one
cycle after the result, and pulses ``crc_end`` once the writes have drained,
so the verdict is ready about eight cycles after the half's last result.

Output
^^^^^^

``decoded_output`` starts on ``output_start``. For a decoded burst it reads
bank 0 at 0 .. K-1, 32 reads per word, and shifts each decision into the top
of the output word as it returns two cycles later, so bit b of word w is
decision 32w + b. Past K it shifts in zeros. After the 32nd shift it offers
the word with ``tuser`` and ``tlast`` low and holds ``tdata`` stable until
``m_axis_tready``. Then it reads the next word, and after the last one it
offers the status word with ``tuser`` and ``tlast`` high. A slot without a
decoded burst gives only the status word. ``m_axis_tid`` is the slot's channel
ID on every word. ``m_axis_tvalid`` is reset low, and a reset drops the drain.

======== ===============================================================
Bits     Status field
======== ===============================================================
[2:0]    outcome: 0 CRC fail, 1 CRC pass, or the detector's outcome
[3]      config error flag of the slot
[7:4]    iterations run, 0 without a decoded burst
[12:8]   frequency bin of the best hypothesis (0 if not searched)
[17:13]  Doppler-rate bin
[23:18]  timing offset + 16
[31:24]  SNR estimate, 0 without a decoded burst
======== ===============================================================

Ports
^^^^^

Every module also has ``clk``, ``rst_n`` and ``scan_en``.

.. list-table:: turbo_control, ports other than those to the input side, detector, symbol path and SISO
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``demapper_read``, ``demapper_address``
     - in
     - 1, 10
     - the demapper's feedback read request
   * - ``demapper_read_data``
     - out
     - 32
     - the feedback bank's read data, to the demapper
   * - ``crc_clear``, ``crc_valid``, ``crc_position``, ``crc_hard``, ``crc_end``
     - out
     - 1, 1, 10, 1, 1
     - to ``crc_check``
   * - ``crc_done``, ``crc_pass``
     - in
     - 1, 1
     - from ``crc_check``
   * - ``output_start``, ``output_decoded``, ``output_status``
     - out
     - 1, 1, 32
     - to ``decoded_output``
   * - ``output_busy``, ``output_read``, ``output_address``
     - in
     - 1, 1, 10
     - from ``decoded_output``
   * - ``output_decision``
     - out
     - 1
     - bit 14 of bank 0's read data
   * - ``<memory>_enable``, ``_write``, ``_address``, ``_write_data``
     - out
     - 1, 1, 10, 16 or 32
     - request of each memory (permutation, extrinsic0, extrinsic1, feedback)
   * - ``feedback_write_mask``
     - out
     - 32
     - byte mask, expanded to bits
   * - ``<memory>_read_data``
     - in
     - 16 or 32
     - read data of each memory

``crc_check`` has ``block_length`` (K) and the CRC ports above.
``decoded_output`` has ``output_start``, ``output_decoded``, ``output_status``,
``block_length``, ``slot_channel``, ``output_busy``, ``output_read``,
``output_address``, ``output_decision`` and the ``m_axis_*`` ports.

Verification
^^^^^^^^^^^^

``tests/units/loop_tb.v`` checks ``crc_check`` on blocks with and without a
flipped bit, in random interleaved order, and ``decoded_output`` on block
lengths, slots without a burst, backpressure and a reset in mid-drain.
``tests/units/turbo_control_tb.v`` runs ``turbo_control`` with both of them,
behavioural memories and simple stand-ins for the detector, the symbol path
and the SISO, and compares the output words and the bank contents after
every burst with the loop model driven by the same stand-ins
(``tests/units/turbo_control_vectors.py``). Built with ``REAL_SISO = 1``, the
same testbench runs the SISO's RTL in place of its stand-in, and the vectors
come from the SISO model (``--siso``). It also checks that steps come on
consecutive cycles and start 19 cycles after ``siso_start``, that no memory
port is asked for two accesses at once, and covers the wait for a slow output
drain.

``tests/model_test.py`` checks the code, the CRC and the whole block model:
blocks encoded with the code model go through the receiver model without
noise and with moderate noise (decoded bits, CRC verdict, early stop after
more than one iteration), a block with a broken CRC runs to the iteration
limit, and empty and short slots give their status word alone.
