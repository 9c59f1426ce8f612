Interface of the brx block
==========================

The brx block takes channelized uplink slots on a 32-bit AXI4-Stream slave on
its south edge and returns decoded bursts and one status word per slot on a
32-bit AXI4-Stream master on its north edge. A 72-bit command bus crosses the
block from west to east. Everything is synchronous to ``clk_core``, which
runs at 100 MHz in the ``brx`` grade and at 125 MHz in the ``brx_125`` grade
of the same layout. Every latency and bound on this page is counted in
cycles of ``clk_core``, and none of them changes between the grades. This
page gives all that is seen at the ports, fully enough to verify the block
from.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - south
     - clock, 100 MHz (``brx``) or 125 MHz (``brx_125``) in functional
       mode, 25 MHz in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous, taken through a two-flop
       synchronizer in both directions
   * - ``s_axis_tdata``
     - in
     - 32
     - south
     - sample ``{channel_id[7:0], q[11:0], i[11:0]}`` or configuration word
   * - ``s_axis_tvalid``
     - in
     - 1
     - south
     - word valid
   * - ``s_axis_tlast``
     - in
     - 1
     - south
     - last word of a slot or of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 1
     - south
     - 1 for a configuration packet word, 0 for a sample
   * - ``s_axis_tready``
     - out
     - 1
     - south
     - word accepted when tvalid and tready are both high
   * - ``m_axis_tdata``
     - out
     - 32
     - north
     - 32 decoded bits, or the status word
   * - ``m_axis_tvalid``
     - out
     - 1
     - north
     - word valid
   * - ``m_axis_tlast``
     - out
     - 1
     - north
     - high on the status word
   * - ``m_axis_tuser``
     - out
     - 1
     - north
     - high on the status word
   * - ``m_axis_tid``
     - out
     - 8
     - north
     - channel ID of the slot that the word belongs to
   * - ``m_axis_tready``
     - in
     - 1
     - north
     - downstream ready
   * - ``cmd_in_data``, ``cmd_in_valid``
     - in
     - 72, 1
     - west
     - command through-bus
   * - ``cmd_out_data``, ``cmd_out_valid``
     - out
     - 72, 1
     - east
     - the through-bus, two cycles later
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in scan modes (bypasses the reset synchronizer)
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs

All inputs are sampled and all outputs are driven by registers on the rising
edge of ``clk_core``. ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tuser``, ``m_axis_tlast`` and ``cmd_out_valid`` are also gated by
the internal reset, which is itself a register output. The two AXI4-Stream ports follow the AXI4-Stream
handshake: a word moves in every cycle in which tvalid and tready are both
high, and an asserted tvalid with its word is held until it moves.

Normal operation
----------------

The channelizer sends configuration packets, then slots. A slot is a run of
sample words (tuser = 0) that ends with tlast. Each slot is captured into one
of two capture banks, so that one slot is captured while the previous one is
processed. The block then looks for a burst in the slot, estimates its
channel, turbo-decodes it, and sends its decoded bits and a status word. A
slot that holds no burst gives only its status word. Slots come out in the
order that they went in.

A burst starts nominally at sample 16 of its slot, with a timing offset of
-16 to +16 samples, and has one sample per symbol. For an information block
of K bits it has Nd data symbols: Nd = K + 6 for pi/4-QPSK and Nd = K/2 + 3
for 16-APSK. It begins with a 32-symbol preamble pilot, and four 8-symbol
pilot blocks stand among the data: blocks 1 to 3 in front of the data
symbols with index Nd >> 5, Nd >> 3 and (3 Nd) >> 3, and block 4 after the
last one. The preamble carries the configured 32-symbol pattern and block j
its symbols 8 (j - 1) to 8 j - 1. The largest blocks are K = 922 (QPSK, 992
symbols) and K = 960 (16-APSK, 547 symbols). The modulation, coding and the
meaning of each setting are given in the specification.

Sample words
------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [11:0]
     - I, two's complement
   * - [23:12]
     - Q, two's complement
   * - [31:24]
     - channel ID; the slot takes the channel ID of its first word

Samples are written to bank addresses 0, 1, 2 and so on. A slot holds at most
1,024 samples.

Configuration packets
---------------------

A packet is a run of words with tuser = 1: a header word and N payload words,
with tlast on the last payload word.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:28]
     - 4'hC
   * - [27:24]
     - opcode
   * - [23:16]
     - 0
   * - [15:0]
     - N, the number of payload words

.. list-table:: Packets
   :header-rows: 1
   :widths: 16 8 76

   * - Opcode
     - N
     - Payload
   * - 1, pilot
     - 2
     - Word 0 holds pilot symbols 0 to 15 and word 1 symbols 16 to 31, two
       bits each: symbol m in bits [2m+1:2m] of its word (m counted within
       the word). Bit 0 is the sign of I, bit 1 the sign of Q (1 is
       negative).
   * - 2, search grid
     - 5
     - Word 0: [15:0] first frequency, [31:16] frequency step, signed, in
       units of 2^-16 cycle per symbol. Word 1: [15:0] first Doppler rate,
       [31:16] rate step, signed, in units of 2^-24 cycle per symbol squared.
       Word 2: [5:0] number of frequency bins nf, [13:8] number of rate bins
       nr. Word 3: [23:0] detection threshold. Word 4: [23:0] empty-slot
       threshold. The frequency step is at most 4,096 in magnitude, and
       the rate span, the rate step's magnitude times nr - 1, at most 2.
   * - 3, format
     - 1
     - [0] modulation (0 pi/4-QPSK, 1 16-APSK), [15:8] ring ratio, outer to
       inner radius of 16-APSK in units of 1/32, supported from 64 to 255
       (2.0 to 7.97) and accepted with less margin below 64, [25:16] K, the information
       block length in bits, including its CRC-16
   * - 4, puncturing
     - 1
     - [15:0] pattern: bit (k mod 16) = 0 sends the parity bit of code 1 at
       trellis step k, 1 sends that of code 2
   * - 5, permutation
     - 1 to 512
     - Word w holds pi(2w) in [9:0] and pi(2w+1) in [25:16], the interleaver
       index of trellis steps 2w and 2w+1. Entries past the packet keep
       their values.
   * - 6, iterations
     - 1
     - [3:0] iteration limit, 1 to 15

A packet applies to every slot whose first word comes after the packet's
last word. Each slot keeps a snapshot of the settings that it was captured
under, so every packet except a permutation packet is accepted at once
while a capture bank is free, even while earlier slots are still being
decoded. Otherwise its header waits like any word between slots.
The permutation table is one memory shared by all slots, so after the header
of a permutation packet ``s_axis_tready`` is held low on its first payload
word until every slot captured before it has been decoded and the loop is
idle. The payload then moves at one word every two cycles, because each word
writes two table entries through the table's single port.

.. list-table:: Settings after reset
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - pilot pattern
     - all symbols 0 (1 + j)
   * - frequency and rate, first and step
     - 0
   * - nf, nr
     - 1, 1
   * - detection threshold, empty-slot threshold
     - 0, 0
   * - modulation, ring ratio, K
     - pi/4-QPSK, 84 (2.625), 922
   * - puncturing pattern
     - 16'hAAAA
   * - iteration limit
     - 4
   * - permutation table
     - unchanged by reset, undefined after power-up

The search grid holds H = nf x nr hypotheses. H may be at most 32 with two or
four correlator lanes and at most 30 with three, five or six, so that a
search stays within its cycle budget. This block has three lanes.

The step limits keep every burst within the reach of the channel
estimator, which follows a residual frequency of up to 2,048 and a residual
rate of up to 2 in the packet's units. A burst is decoded reliably when its
frequency lies within 2,048 of the frequency bin that the detector picks and
its rate within 2 of every rate bin. The first rate is therefore set from
the Doppler rate predicted for the pass, and a rate grid has in practice a
single bin.

The detector chooses among all hypotheses and offsets by a score, the
correlation metric less 16 times the window's sample magnitude sum, and
applies the detection threshold to the chosen window's metric (see the
burst detector in the specification). The threshold is therefore set in the
metric's units, as before, and a window with the largest metric may lose to
one with less energy around it, noise-only slots included.

Status word and output order
----------------------------

For each slot, in capture order, the output port sends:

#. for a decoded burst, ceil(K/32) data words with tuser = 0 and tlast = 0.
   Bit b of data word w is the decision on information bit 32w + b, and the
   bits past K in the last word are 0;
#. one status word with tuser = 1 and tlast = 1.

``m_axis_tid`` carries the slot's channel ID on every word.

.. list-table:: Status word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [2:0]
     - outcome: 0 decoded, CRC failed; 1 decoded, CRC passed; 2 empty
       (slot energy below the empty-slot threshold); 3 no burst (the chosen
       window's correlation below the detection threshold); 4 short slot (fewer than
       64 samples); 5 overlength slot; 6 framing error (a packet inside the
       slot)
   * - [3]
     - a malformed packet came after the previous slot's first word and
       before this slot's first word
   * - [7:4]
     - iterations run, 0 when not decoded
   * - [12:8]
     - frequency bin of the chosen hypothesis, 0 when not searched
   * - [17:13]
     - Doppler-rate bin of the chosen hypothesis, 0 when not searched
   * - [23:18]
     - timing offset of the chosen hypothesis plus 16, 0 to 32, 0 when not
       searched
   * - [31:24]
     - SNR estimate from the pilots, 0 when not estimated

When a slot meets more than one outcome, the first of overlength, framing,
short, empty and no burst applies. The slot energy is the sum over its
samples of abs(I) + abs(Q).

Decoding runs whole iterations, each a code-1 half and a code-2 half. The
CRC-16 of the block is checked at the end of every code-2 half. Decoding
stops at the first pass or at the iteration limit, and the status word
carries the last check's result and the number of iterations run.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Error
     - Outcome
   * - Slot longer than 1,024 samples
     - The words past the 1,024th are accepted and dropped. The slot is not
       searched and its status word has outcome 5.
   * - Configuration word (tuser = 1) inside a slot
     - The open slot ends at the previous word. It is not searched and its
       status word has outcome 6. The word starts a packet.
   * - Malformed packet: header bits [31:28] not 4'hC or [23:16] not 0,
       unknown opcode, N not as the table gives, tlast before the last
       payload word or missing on it, nf or nr 0 or over 32, nf x nr over the
       lane limit, a frequency step above 4,096 or below -4,096, a rate
       step whose magnitude times nr - 1 is over 2, K odd, K under 32, K over 922 (QPSK) or 960 (16-APSK),
       iteration limit 0, or a word with tuser = 0 before the packet's
       tlast
     - Every word of the packet up to and including the next word with tlast
       is accepted and dropped, and the settings are unchanged. A
       permutation packet keeps the entries written before the fault was
       seen. The next slot's status word has bit 3 set.

Timing and throughput
---------------------

The detect-decode loop sets the throughput. With the block's three
correlator lanes, a burst that runs n iterations keeps the loop for at most
34,000 / 3 + 2,300 x n cycles, and at most 20,000 cycles for up to four
iterations, which is 5,000 bursts a second at 100 MHz and 6,250 at
125 MHz. Capture of the next
slot and the output of the previous one overlap with the loop, so with
full-length bursts running four iterations the block delivers one status
word every 20,000 cycles or less.
A slot with no burst costs its capture and a few cycles of the loop.

``s_axis_tready`` goes low only in these cases: during reset; on the first
word of a slot or packet while both capture banks hold slots that have not
been decoded; on the payload of a permutation packet, as above. It never goes low inside a slot. tready is
decoded from registers and the internal reset alone, with no path from the
input ports, so it cannot depend on the word being offered, which is why a
stall applies to every word at a slot boundary.

The output port holds its word while ``m_axis_tready`` is low. Long
backpressure stalls the loop at two points. The first code-2 half of a
burst waits until the previous burst's decisions have been read out, since
it writes its own decisions into the same bank. And every slot's result,
decoded or not, waits in the loop's last state until the output has taken
the previous slot's words, so the loop takes no new slot meanwhile.

Through-bus
-----------

``cmd_out_data`` and ``cmd_out_valid`` equal ``cmd_in_data`` and
``cmd_in_valid`` of two cycles earlier, in every cycle. There is no
backpressure.

Reset
-----

``rst_core_n`` may fall and rise at any time. Both edges pass through a
two-flop synchronizer on ``clk_core``. If E1 is the first rising edge at
which the synchronizer sees ``rst_core_n`` low and E2 the next one, the
internal reset is asserted right after E2. The ports work normally up to and
including E2, and the words taken in at E1 and E2 are lost with the rest of
the block's state. From E3 on no port transfers a word. In the same way
the internal reset ends right after the second rising edge at which the
synchronizer sees ``rst_core_n`` high. A low level seen at one rising edge
resets the block for one cycle, and a pulse shorter than a clock period can
be missed. Every register clear follows a rising edge, so the outputs and
the SRAMs' request pins change only after an edge. ``clk_core`` must run
while ``rst_core_n`` is low. After power-up the ports are undefined until
the internal reset is first asserted.

While the internal reset is asserted:

* ``s_axis_tready`` is low and no word is accepted;
* ``m_axis_tvalid`` is low;
* ``cmd_out_valid`` is low, and a through-bus word presented then is dropped.

Reset returns the settings to the values above, drops every captured slot
and the loop's work, and empties the output. It also clears the mark of a
malformed packet that no slot has taken yet. The memories keep their
contents, so the permutation table keeps its entries, including those of a
permutation packet that the reset interrupted. Each payload word
writes its two entries on the second and third rising edges after it is
accepted, and a write that would fall after E2 is lost. A reset can thus
lose the entries of a word accepted at E1 or E2, and the second entry of a
word accepted on the edge before E1: three entries at most. A payload word
that arrives after reset without its header is a malformed packet. In the first cycle
after the internal reset ends, every port works normally: a sample or
packet word is accepted, and a through-bus word is passed on.

In scan modes (``test_mode`` = 1) the synchronizer is bypassed and
``rst_core_n`` drives the internal reset directly. ``test_mode`` may fall
with ``rst_core_n`` low only after two rising edges with ``rst_core_n`` low
and ``scan_en`` at 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A packet (not permutation) while earlier slots are being decoded
     - Accepted at once while a capture bank is free, otherwise its header
       waits like any word between slots. It applies only to later slots.
   * - A permutation packet while slots are captured or being decoded
     - Its header is accepted; tready stays low on its first payload word
       until they are all decoded.
   * - Any word between slots while both banks are busy
     - Waits with tready low until the oldest slot is done.
   * - Output backpressure while the next slot is processed
     - Detection and the first code-1 half of the next burst go on; its
       first code-2 half waits for the output to finish reading the
       decisions. A slot's result (a status word alone too) waits until the
       output has sent the previous slot's words, and the loop starts no
       new slot before that.
   * - Reset during a transfer on either port
     - The transfer is lost; after reset the ports start afresh.
