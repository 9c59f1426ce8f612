Specification of the brx burst receiver
=======================================

The brx block is the only uplink burst receiver of a VDE-SAT payload. It
captures the slots that the channelizer delivers, finds the burst in each
slot with a bank of pilot correlators, estimates the burst's gain and phase,
demaps its symbols to soft bits and turbo-decodes them with one max-log-MAP
engine. Decoded bits and one status word per slot leave on an AXI4-Stream
master. A 72-bit command bus for the downlink modulator crosses the block in
two register stages. The block runs on one clock, ``clk_core``, in IHP
SG13G2, and is hardened as one flat level with six SRAM macros and about
64,000 standard cells (planned at 31,000; the run records give the count).
One layout serves two grades: ``brx`` at 100 MHz and ``brx_125`` at 125 MHz.

What is seen at the ports is given in *Interface of the brx block*. This document
explains how the block works inside, why it is sized as it is, and how it is
laid out.

Data flow
---------

Samples enter at the south edge and results leave at the north edge. One
slot is handled at a time by the detect-decode loop, while the next slot is
captured into the other capture bank.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Planned cells
   * - ``sample_input``
     - AXI4-Stream slave, slot framing, configuration packets, live settings
       and per-bank snapshots
     - 1,800
   * - ``capture_control``
     - capture bank ownership and writes, slot energy, the loop's read port
     - 500
   * - ``burst_detector``
     - empty-slot test, hypothesis sequencing, best-hypothesis search,
       detection threshold
     - 900
   * - ``correlator_lane`` x 4
     - NCO, derotation, four coherent 8-symbol segments, non-coherent sum
     - 2,000 each
   * - ``channel_estimator``
     - least-squares gain and phase of the preamble and four short pilot
       blocks, phase unwrapping, one phase line for the data, SNR estimate,
       derotation of the data symbols
     - 3,500
   * - ``soft_demapper``
     - max-log pi/4-QPSK and 16-APSK (4+12) with a priori values
     - 5,000
   * - ``siso_decoder``
     - max-log-MAP, 8 states, one trellis step a cycle, window 32
     - 10,000
   * - ``turbo_control``
     - loop sequencing, halves, interleaver addressing, memory ports
     - 1,000
   * - ``crc_check``
     - CRC-16 of each code-2 half's decisions, early stop
     - 1,300
   * - ``decoded_output``
     - packing of decisions, status word, AXI4-Stream master
     - 500
   * - ``command_pipe``
     - two ungated register stages of the through-bus
     - 300
   * - wrappers
     - ``sram_1024x32``, ``sram_1024x16``, ``clock_gate``, ``reset_sync``
     - 300

The figures are the plan's estimates. The counts of the first synthesis are
in the run records.

The loop handles a slot in three phases:

#. **Detection.** The detector compares the slot energy, summed during
   capture, with the empty-slot threshold. A slot below it, a short slot and
   a slot with a framing or length error are not searched. Otherwise the
   correlator lanes test every hypothesis of the search grid at every timing
   offset. The detector chooses the window with the best score, the metric
   less 16 times the window's sample magnitude sum, and compares that
   window's metric with the detection threshold.
#. **Estimation.** The estimator correlates the preamble and the four short
   pilot blocks with the pattern, after removing the detected frequency and
   Doppler rate. It unwraps the phase block by block and derives the gain,
   a phase line for each stretch of data between neighbouring blocks and an
   SNR estimate.
#. **Decoding.** Each half-iteration streams the burst's data symbols from
   the capture bank through the estimator's derotator and the demapper into
   the SISO decoder, one trellis step a cycle. Code-1 halves run in natural
   order, code-2 halves in interleaved order through the permutation table.
   The CRC-16 is checked in every code-2 half, and decoding stops on the
   first pass or at the iteration limit.

When decoding ends, the capture bank is released and the output unit reads
the decisions out while the loop starts on the next slot.

Slots and bursts
----------------

A slot is at most 1,024 samples, one capture bank. A burst starts nominally
at sample 16 so that the whole timing search of -16 to +16 samples stays in
the bank. Burst symbol n (0 to Nsym - 1) is slot sample 16 + t + n for a
timing offset t. Symbols 0 to 31 are the preamble pilot. The Nd data symbols
follow, with four pilot blocks of eight symbols among them: blocks 1 to 3
stand in front of the data symbols with index t1 = Nd >> 5, t2 = Nd >> 3 and
t3 = (3 Nd) >> 3, and block 4 ends the burst. The preamble carries the
configured 32-symbol pattern, and block j carries its symbols 8 (j - 1) to
8 j - 1. A full QPSK burst (Nd = 928) thus has pilot blocks at symbols 0, 61,
156, 396 and 984. The short blocks let the estimator follow the phase across
the burst without whole-cycle ambiguity (see the symbol path).

.. list-table:: Burst sizes
   :header-rows: 1
   :widths: 28 24 24 24

   * - Modulation
     - Coded bits
     - Data symbols Nd
     - Largest K (Nsym)
   * - pi/4-QPSK
     - 2K + 12
     - K + 6
     - 922 (992)
   * - 16-APSK
     - 2K + 12
     - K/2 + 3
     - 960 (547)

The QPSK limit follows from the bank: 16 + 16 + 32 + (K + 6) + 32 <= 1,024
gives K <= 922. Each slot's snapshot keeps the number of samples that it
captured, and every read at or past that length returns zero, so a short slot
never sees samples that an earlier slot left in the bank. A slot shorter than
the search span (16 + 16 + 32 = 64 samples) is not searched.

Modulation and coding
---------------------

The information block is K bits whose last 16 bits are a CRC-16
(x^16 + x^12 + x^5 + 1, initial value 0, first bit first) over the others, so
that the whole block divides by the generator. It is turbo-coded with two
8-state recursive systematic encoders, feedback 1 + D^2 + D^3 (13 octal) and
feedforward 1 + D + D^3 (15 octal). The second encoder takes the block in the
order pi(0), pi(1), ... from the permutation table. Each encoder is
terminated by three tail steps whose input equals the feedback bit.

The rate-1/3 code is punctured to 1/2: for k < K the stream carries the
systematic bit of step k and one parity bit, that of code 1 when bit
(k mod 16) of the puncturing pattern is 0 and that of code 2 when it is 1.
The twelve tail bits follow: systematic and parity bits of code 1's three
tail steps, then those of code 2.

QPSK carries stream bits 2j and 2j + 1 on data symbol j as the signs of I and
Q (1 is negative), at radius sqrt 2. Pilot symbols use the same mapping with
the pattern's bits. Every QPSK and pilot symbol with an odd burst index n is
rotated by pi/4, which makes the modulation pi/4-QPSK. 16-APSK carries stream
bits 4j to 4j + 3 (b0 to b3) on data symbol j without rotation. In the first
quadrant, b3 b2 = 11 selects the inner ring at 45 degrees, and 00, 01 and 10
select the outer ring at 45, 15 and 75 degrees. b0 and b1 then set the signs
of I and Q. The inner radius is 1 and the outer radius is the configured ring
ratio.

The channel applies a complex gain and a phase of
2 pi (f n + r n (n - 1) / 2) to symbol n, with f the frequency offset in
cycles per symbol and r the Doppler rate in cycles per symbol squared, and
adds noise. The search grid's units are 2^-16 cycle per symbol for f and
2^-24 cycle per symbol squared for r.

The grid must keep every burst within the estimator's reach. The estimator
follows a residual frequency of up to 1/32 cycle per symbol (2,048 units)
and a residual rate of up to 2 units, as the model study of the estimator's
reach measured (``runs/rate_reach.rst``). The detector separates frequency
bins 1/16 cycle per symbol apart, but over a 32-symbol pilot it cannot tell
rate bins of a few units apart, and it picks among them by noise. The grid
is therefore set as follows:

* the frequency bins span the frequency uncertainty of the uplink, at most
  4,096 units (1/16 cycle per symbol) apart, so that the nearest bin lies
  within 2,048 units of any burst on the span;
* the first rate is the Doppler rate predicted for the pass at the time of
  the slot, and the rate bins span at most 2 units (the rate step's magnitude times
  nr - 1 at most 2), so that the grid's span plus the prediction's error stays within
  the estimator's 2 units. In practice this is one rate bin.

The search-grid packet refuses a frequency step above 4,096 units and a rate
span above 2 units (see the interface's errors). A rate step of one bin of
the detector (2^-10 cycle per symbol squared) would hand the estimator
residuals that it cannot follow, and every burst off a rate bin would be
lost.

Numeric formats
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Format
   * - samples
     - 12-bit signed I and Q
   * - channel LLRs
     - 6-bit signed, positive for bit 0
   * - extrinsic and a priori values
     - 8-bit signed, saturating
   * - state metrics
     - 10-bit modulo, compared by the sign of the wrapped difference
   * - extrinsic scaling
     - 0.75 as (3 x) >>> 2, truncated toward minus infinity

The Python model in ``model/brx`` is bit-exact to the RTL at every unit's
ports, and the block model is bit-exact at the block's ports.

Memories
--------

All six memories are single-port IHP macros behind wrappers. A wrapper gates
the macro clock with the request, and its read data goes straight into a
register at the macro's pins, and a read returns two cycles after its
request. The internal reset gates the request, so that on reset the macro's
enable and clock stop on a timed path, before the register clears move its
other pins. The macros' slow-corner clock-to-output is 7.1 ns (1024x16) and
7.3 ns (1024x32) at a small load, about 7.5 and 7.7 ns with the 5% late
derate. After the 0.3 ns setup uncertainty, the 10 ns period of ``brx``
leaves about 2 ns for wire and setup, but the 8 ns period of ``brx_125``
leaves only 0.035 ns for the 1024x32 macro. The reads close at 8 ns through
the clock instead: each macro is clocked 0.4 to 0.5 ns ahead of the mean
register arrival, and the ``read_data`` registers are clocked about 0.17 ns
late (section *Clocks and reset*). With the lead alone the worst read of
release 3.1's layout kept 0.069 ns at 8 ns (run record *Release 3.1 at
8 ns*).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Instance
     - Macro
     - Contents and access
   * - ``u_capture_bank0``, ``u_capture_bank1``
     - 1024x32
     - one sample word a slot sample. Capture writes one bank while the loop
       reads the other, one read a cycle.
   * - ``u_feedback_bank``
     - 1024x32
     - for each 16-APSK data symbol, the decoder's extrinsic values of its
       four coded bits, one byte each. 16-APSK only: reads in even cycles,
       byte-masked writes in odd cycles.
   * - ``u_permutation_table``
     - 1024x16
     - pi(k) for each trellis step. Written by a permutation packet while the
       loop is idle, read in code-2 halves.
   * - ``u_extrinsic_bank0``, ``u_extrinsic_bank1``
     - 1024x16
     - extrinsic value, systematic channel LLR and hard decision. In each
       half one bank is only read and the other only written.

A code-1 half reads ``u_extrinsic_bank0`` at k for its a priori value and
writes the systematic channel LLR and its extrinsic value to
``u_extrinsic_bank1`` at k. A code-2 half reads ``u_extrinsic_bank1`` at
pi(k), so it gets the systematic LLR with its a priori value, and writes its
hard decision and extrinsic value to ``u_extrinsic_bank0`` at pi(k). The first
code-1 half of a burst uses a priori values of zero instead of reading, and
the tail steps (k >= K) touch neither the table nor the banks. After the last
code-2 half ``u_extrinsic_bank0`` holds the decisions in natural order, which
the output unit reads.

The a priori path runs five clock edges from the trellis index register to
the SISO's branch-metric register: permutation read (2), extrinsic read (2)
and the branch metric (1). The limit is six.

Throughput
----------

A search covers H hypotheses, 33 timing offsets and 32 pilot symbols. The
capture bank gives one sample a cycle to all lanes, and each lane tests one
hypothesis, so a search takes ceil(H / LANES) x 33 x 32 cycles plus at most
30 of pipeline fill. The block has three lanes, so the grid holds at most 30
hypotheses (with three lanes a 32-hypothesis grid would take 11 rounds,
11,616 cycles, against a budget of 34,000 / 3 = 11,333), and a full search
takes 10 x 1,056 + 23 = 10,583 cycles. Estimation takes 328 cycles. A
half-iteration streams K + 3 trellis steps, which start 19 cycles after the
half, and the SISO issues its last result 102 cycles after the last step
(3W + 6, see its section): 1,085 cycles at K = 960, so 2,179 an iteration.
With the loop's own state changes (see the loop's phase table) a burst
takes 10,917 + 2,179 n cycles.

.. list-table:: Loop time per burst at K = 960, three lanes, 30 hypotheses
   :header-rows: 1
   :widths: 20 40 40

   * - Iterations n
     - 10,917 + 2,179 n
     - Budget 11,333 + 2,300 n
   * - 1
     - 13,096
     - 13,633
   * - 4
     - 19,633
     - 20,533 (and at most 20,000)

A full QPSK slot (K = 922) is about 304 cycles shorter, because each of its
eight halves has 38 fewer steps: the workload run measures 19,329 cycles
between status words at full load, which is 5,173 bursts a second in
``brx`` (100 MHz) and 6,466 in ``brx_125`` (125 MHz). The bound of 20,000
cycles holds at both grades, that is 5,000 and 6,250 bursts a second. The
output of the previous burst (ceil(K/32) words after 960 reads) overlaps
with the next detection. Two lanes would take about 25,600 cycles a burst,
over the bound. With four lanes and 32 hypotheses the
same loop would take about 17,500 cycles at four iterations, within the
four-lane budget of 17,700, but 10,986 at one iteration, 186 over its budget
of 10,800, since the estimation reads its pilot groups one after the other.
The lane count follows from the first synthesis, as its run record explains.

Clocks and reset
----------------

``clk_core`` is the only clock: 100 MHz (``brx``) or 125 MHz (``brx_125``)
in functional mode (``func``), and 25 MHz in scan shift (``shift``) at both
grades. All ports are synchronous to it. The reset ``rst_core_n`` may
change at any time. ``reset_sync`` takes both its edges through two flops
without a clear, so every register clear in the block follows a clock edge
and no SRAM request pin or output changes between edges. In ``test_mode``
the synchronizer is bypassed.

Clock gating has two levels. Every unit and every correlator lane has its own
``clock_gate`` in the RTL, closed whenever it has no work, so an idle block
stops whole subtrees, SRAM clocks included. Below them, synthesis infers
gates from some register enables. It keeps every register with its enable
multiplexer, so storage that is written a row at a time gets explicit gates
in the RTL instead: each row of the SISO's two window buffers has its own
``clock_gate`` behind the unit's gate, and so has each group of the channel
estimator's registers that is written in a few cycles of a burst. The same
holds for groups that load only now and then: each SRAM wrapper's read data
register (open for the request and the cycle after), turbo control's
sequencer (closed while it waits for a slot, the detector or the SISO), the
demapper's 16-APSK registers, the detector's lane hypotheses and each lane's
segment stages. The command pipe's 146 flops are never gated.
Every gate's test enable is ``scan_en``.

The gates that ``clk_core`` feeds directly sit together where the clock
trunk from the pin meets the middle of the through-bus band, so the part of
the tree that never stops is short: it reaches that cluster and the command
pipe's two stages at the west and east edges. Each gate's own buffers carry
its clock the rest of the way.

Scan is full: every flop is a scan flop, in eight chains of about equal
length, stitched by location after global placement, from the south edge to
the north edge. No chain ends on the synchronizer's first stage, and no
chain starts or ends on an SRAM read register, since a chain's ends are
port registers in functional mode.

The SRAM clock pins are clocked 0.4 to 0.5 ns ahead of the registers around
them, within the 0.3 to 0.5 ns first planned. This widens the read window and
adds to the hold margin at the macros' inputs (address hold 0.85 ns and data
hold 0.91 ns at the slow corner). The window is fixed by the fast corner's
hold into the macros, so the extra time that the reads need at 8 ns comes
from the capture side. A buffer on each leaf net of the wrappers'
``read_data`` registers clocks them about 0.17 ns later.

Timing budgets
--------------

The slow corner (1.08 V, 125 C) binds, with a period of 10 ns in ``brx`` and
8.0 ns in ``brx_125``, 0.3 ns setup and 0.05 ns hold uncertainty and 5%
on-chip variation at both grades. Port delays count from the mean clock
arrival at the registers. The outside delays are the same in ns at both
grades, so the inside budget after uncertainty shrinks by 2 ns at 125 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

   * - Interface
     - Outside delay
     - Inside budget, ``brx``
     - Inside budget, ``brx_125``
   * - ``s_axis_*`` in and out
     - 4.5 ns
     - 5.2 ns
     - 3.2 ns
   * - ``m_axis_*`` in and out
     - 4.0 ns
     - 5.7 ns
     - 3.7 ns
   * - ``cmd_in_*``, ``cmd_out_*``, across half the die each
     - 5.0 ns
     - 4.7 ns
     - 2.7 ns

The command pipe's first stage sits at the west edge and its second at the
east edge, so the whole period is spent on the crossing between them. In
``shift`` every port with a path gets 10 ns of the 40 ns period at both
grades.

Two loops cannot be pipelined away: the SISO's state-metric update (add,
modulo compare, select) and the a priori path. Both keep their clock-gate
enables and operand isolation off the loop itself.

Power
-----

Power is measured at the typical corner from the testbench's sustained
workload on the final netlist. The channelizer delivers slots at a steady
rate whether or not they hold a burst, so the three windows of the workload
run use the same slot interval, the one measured at full load.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Window
     - Slots
     - Target
   * - full load
     - every slot a full-length QPSK burst running four iterations
     - reference
   * - quarter load
     - one slot in four such a burst, the others noise only
     - at most 40% of full load
   * - idle
     - every slot noise only, through-bus static
     - at most 15% of full load

A noise-only slot costs its capture and the empty-slot test, not a search. A
full search on four lanes is about half the work of a decoded burst, and
would put idle near 30% and quarter load near 50%. At least 90% of the flops
outside the command pipe must sit behind a clock gate.

Release 3.1 is a drop-in replacement for release 3.0 at lower partial-load
power, because the payload's solar budget is spent mostly in empty and QPSK
slots. Its budget is met by sign-off's power method (standard cells, typical
corner) and held by ``make power-signoff`` at 100 MHz (``brx``):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Window
     - Budget
     - Release 3.0
   * - full load
     - at most 21.82 mW
     - 21.82 mW
   * - quarter load
     - at most 7.30 mW and 37.2%
     - 8.11 mW, 37.2%
   * - idle
     - at most 1.48 mW and 9.0%
     - 1.97 mW, 9.0%

Power rises with the frequency at 125 MHz, so ``brx_125`` is held to the
ratios of 40% and 15% alone.

Floorplan
---------

The core holds the standard cells, the spare cells and the macros at 53%
utilization. The macros are 659,570 um2: three 1024x32 macros of 416.64 x
336.46 um and three 1024x16 macros of 236.8 x 336.46 um. Release 2.0's
netlist has 972,963 um2 of cells after the scan swap, and its 64 spare-cell
groups add 20,554 um2, so the core is (972,963 + 20,554 + 659,570) / 0.53 =
3,119,031 um2. An aspect of 1.6 gives a height of 1,396.2 um, which rounds
up to 370 rows (1,398.60 um), and the area then needs 2,230.56 um of width
in whole sites. The die adds 10.08 um at the west and east and 11.34 um at
the south and north, so it is 2,250.72 x 1,421.28 um (3,198,903 um2). This
is release 3.0's outline, frozen with its pin table. Releases 1.0 to 2.0
used an outline of 2,376.48 x 1,496.88 um, sized the same way from the
larger netlist at RTL freeze.

The macros sit in two rows flush with the core's south and north edges, pins
facing the central band. The south row (MX, pins up) holds, west to east, the
feedback bank, capture bank 0, a gap for the south pins and the clock, and
capture bank 1. The north row (R0, pins down) holds the permutation table and
the two extrinsic banks, which end 800 um from the west edge. This leaves a
band of 1,398.60 - 2 x 336.46 = 725.7 um with no macro across the whole
width, where the 73 through-bus wires cross on Metal3 clear of the macros'
Metal1 to Metal4 obstructions. Macros are 40 um apart, keep 10 um halos, and
the channels between them carry soft placement blockages.

The smaller outline keeps this arrangement, because the data flow that set
it has not changed. The sample pins and capture banks feed the input unit,
the detector and the estimator in the south half. The demapper reads the
feedback bank at the south-west. The SISO, the permutation table and the
extrinsic banks form the a priori path and the SISO loop in the north-west.
The south-west macros therefore keep their places, capture bank 1 moves
125.76 um west with the east edge, and the north row moves 75.6 um south
with the north edge, so the band loses 75.6 um of height at every x (801.3
to 725.7 um). The width comes out of the east end, where release 2.0's
placement had left the north-east corner and the space above capture bank 1
mostly empty. The height comes out of the whole band, the SISO's north-west
part included. The south pin gap between the capture banks becomes
940.64 um and the north stretch east of the north row 1,430.16 um.

The pins keep their edges, layers, sizes and order. West and east pins
keep their distance from the middle of the band, which moves 37.8 um south
with the die's middle, so the through-bus still enters and leaves at the
height where it crosses. South pins keep their x, except ``scan_in[7:6]``,
which sat 2.48 um from capture bank 1's halo and move west with that bank by
125.76 um. North pins keep their x on the new north edge. Every moved pin
moves by whole tracks. ``make pin-table`` derives release 3.0's table from
release 2.0's by this rule, and the integration notes give the positions.

The command pipe's stages are the only cells held in regions, at the west
and east edges. The timing-driven placer places the rest at a target
density of 0.65, and it lines the units up along the data flow from the
south pins northwards. In release 3.1 (release run of commit cfc7f8a) the
channel estimator sits on the south pins between the capture banks, with
the input unit and capture control north of it in the middle of the band.
The detector and its three lanes fill the band's east part over capture
bank 1, and the demapper lies over the feedback bank and capture bank 0.
The SISO fills the north half of the band under the permutation table and
the extrinsic banks and east of them, with turbo control along its
southern edge. The output unit and the CRC check sit in the middle of the
band, about 580 um south of the north pins, beside the cluster of root
clock gates. Release 3.0's placement (run of commit 31c7158) had the input
unit and capture control on the south pins and the estimator north of
them; the placer chose this order anew with the new gates, and no region
asks for either.

Little of the wire runs between units (0.25 of 3.0 m after placement), and
the worst placed paths lie inside the lanes and the demapper. Regions that
move the units closer to their pins or over the capture banks cost wire and
timing. With the input unit and capture control at the south pins, the
estimator moved north and the path from capture control's bank select to
the detector's result registers lost 1.3 ns. With every unit at the place
first planned for it, the wire grew by 70%. A density of 0.55 lengthened
the wires by 5.5%, and 0.70 crowded global routing, so the density stays at
0.65 and the empty corners cost nothing. The run record "Placement by unit"
gives the figures, from commit 6a09c71.

.. figure:: units.png

   Placed cells by unit in release 3.1 (release run of commit cfc7f8a), from ``make units-picture``.

The grid uses Metal1 rails, horizontal Metal5 stripes and vertical TopMetal1
stripes, which are the block's power pins. The TopMetal1 stripes are 4 um
wide, VDD and VSS alternate every 30 um, and the 74 of them that fit the
core are centred in it. The pitch is release 2.0's, whose drop was 0.04% of
the supply. The smaller core draws the same current over 10% less area, so
the pitch stays. Over each SRAM, Metal5 stripes
cross its Metal4 supply pins. Nothing is drawn on TopMetal2, which belongs to
the chip. Signals route on Metal1 to Metal5. Static drop is at most 2.5% on
each rail.

RTL freeze
----------

The RTL was first frozen at commit dcba1bf, with three correlator lanes. A
second review of the plan then found that two pilot blocks at the ends of a
burst cannot follow a frequency off the detector's grid (review finding 13),
and the burst format and the channel estimator changed. The RTL is frozen
again at commit 88b3331. Synthesis gives 63,775 cells (58,163 without
buffers and ties, as sign-off counts them) and 10,816 flops, all of them scan flops after the swap.
At 53% utilization this gives a core of 2,356.32 x 1,474.20 um in a die of
2,376.48 x 1,496.88 um. The plan's 31,000 cells is corrected to this count,
as the first synthesis records. From here on an RTL change needs a reason
from a report, a review or a failing test.

Release 1.0 (commit 3ecc456) was built from this RTL. The bin study then
showed the detector picking late timing offsets on 16-APSK near threshold
(*Detector bin choice at threshold*), and ECO 1 changes the detector's
window choice to the score above. Release 1.1 (commit c6c5eb0) delivered
that change as an ECO on release 1.0's routed database. Release 2.0 has it
in ``rtl/``, with the model and the test cases in ECO 1's form, and is laid
out again from its own synthesis on release 1.1's outline and pins. Release
3.0 takes release 2.0's RTL, model and test cases unchanged, and its
netlist, onto the smaller outline and the pins derived for it.

Units
-----

.. include:: units/input.rst

.. include:: units/detector.rst

.. include:: units/symbol_path.rst

.. include:: units/siso.rst

.. include:: units/loop.rst
