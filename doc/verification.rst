Verification of the brx block
=============================

The block is verified at its ports by one self-checking testbench,
``tb/brx_tb.sv``, written from the interface specification and not from the
RTL. Every run drives a stream of slots and configuration packets into the
sample port, compares every word on the output port with the bit-exact Python
model, and checks the through-bus, the reset rules and the throughput bound at
the same time. The stimulus and the expected words are generated beforehand by
``model/gen_cases.py`` and kept in ``tests/cases/``, so that the simulator
needs no Python, no DPI and no file writes.

Reference model and case generator
----------------------------------

The block model is ``model/brx/receiver.py``. It takes the accepted input words
and reset events and returns the output words, and it is composed of the unit
models that each RTL unit matches at its own ports. The testbench never looks
inside the design, so a difference anywhere shows up as a wrong output word.

``model/brx/transmitter.py`` plays the channelizer. For a burst it draws random
information bits, appends the CRC-16, turbo-encodes and punctures them with the
shared code model (``model/brx/code.py``), maps them to pi/4-QPSK or 16-APSK
symbols around the preamble and the four short pilot blocks, and passes them
through the channel: a complex gain, a frequency offset and Doppler rate that
sit on a point of the configured search grid (or beside it in ``off_grid``), a timing offset of -16 to +16 samples, Gaussian noise
from a seeded generator, and rounding with saturation to 12 bits. It also
builds every configuration packet, well-formed or malformed, noise-only slots,
short and over-long slots. Before the shared code model existed the
transmitter carried its own encoder, and the two gave identical streams for
200 random blocks of 32 to 960 bits with random permutations and puncturing
patterns.

``model/gen_cases.py`` writes two files per run. Running it again rewrites all
of them and gives the same files, since every random choice comes from a seed
of the run. It takes about half a minute. Grid points are spaced so that the
32-symbol pilot resolves them (frequency bins 1/16 cycle per symbol apart,
rate bins 2^-10 cycle per symbol squared apart), and a burst that the detector
model would place at another grid point or offset is drawn again, so that
bursts meant to decode do decode. Bursts that must pass after a given number
of iterations are chosen by running the model over a fixed list of noise
levels and seeds. The generator also checks that every burst whose CRC passes
in the model decodes to the transmitted information bits.

.. list-table:: Case files
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``<run>.in.hex``
     - input events, one per line as ``{op[3:0], flags[7:0], data[31:0]}``
   * - ``<run>.out.hex``
     - expected output words ``{kind[3:0], 00, tuser, tlast, tid[7:0], tdata[31:0]}``,
       with a separator line at each reset and an end line
   * - ``<run>.required.hex``
     - for the runs ``off_grid``, ``drain_order`` and ``stale_feedback``
       only: the words that the transmitted slots must give whatever the model
       says, as ``{kind[3:0], 00, tuser, tlast, tid[7:0], mask[31:0],
       tdata[31:0]}``, data words in full and status fields under the mask

.. list-table:: Input events
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Action
   * - word
     - present one input word until it is taken; flags mark the first and last
       word of a slot, the words of a permutation packet, which may wait, the
       first word after a reset, and the slots that take part in the workload
       measurement
   * - gap
     - hold ``s_axis_tvalid`` low for N cycles
   * - reset
     - hold ``rst_core_n`` low for N cycles
   * - deadline
     - present the next word, which must still be waiting for a capture bank
       N cycles later, then reset under it
   * - wait output
     - hold the input until N output words have been taken since the last
       reset
   * - hold
     - the next word must not be taken before N output words are out; taking
       it earlier fails the run
   * - fill feedback
     - overwrite the feedback bank with +127 and -127 bytes, only in a bench
       built with ``FEEDBACK_FILL`` (see ``bench-fill``)
   * - ready
     - set the ``m_axis_tready`` pattern: always high, random with a given
       probability, or held low, optionally for N cycles only
   * - mark
     - record a window boundary at the next accepted word, or at once
   * - pace
     - hold the next slot until one slot interval after the previous slot's
       first word
   * - bus
     - drive the through-bus with random words or hold it static
   * - end
     - wait for every expected word, then watch 1,000 more cycles

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Output words
     - each word taken on the output port equals the next expected word in
       tdata, tuser, tlast and tid; after the last reset the list must be
       matched exactly, before a reset only a prefix of it
   * - Required words
     - in runs with a required list, each slot's data words equal the
       transmitted information bits and its status word matches the required
       fields under the mask; a slot's misses are reported at its status word
   * - Output hold
     - a word with tvalid high and tready low stays unchanged until taken
   * - Status framing
     - tuser equals tlast on every word, and tid is the channel ID of the
       slot whose output is due
   * - Input readiness
     - ``s_axis_tready`` is low only on a slot's first word while at least two
       captured slots are unreported, or on a permutation packet word; the
       packet may not be held more than 64 cycles once every slot is
       reported
   * - Reset
     - while the internal reset is asserted (``rst_core_n`` low and two edges
       after it rises) ``s_axis_tready``, ``m_axis_tvalid`` and
       ``cmd_out_valid`` are low; the first word presented after it is taken
       in the first cycle
   * - Through-bus
     - ``cmd_out_valid`` and ``cmd_out_data`` equal the inputs of two cycles
       before, in every cycle; words presented in reset are dropped, and a word
       is presented in the first cycle after every reset
   * - Throughput bound
     - for every slot, the loop time is at most 34,000 / 3 + 2,300 n (11,333
       + 2,300 n), n being the
       iterations that its status word reports; skipped when the output port
       stalled since the previous status word
   * - Watchdog
     - no word moved on either port for 60,000 cycles, or more than 3,000,000
       cycles in a run, fails the run

The loop time of a slot runs from its last input word, or from the previous
slot's first output word if that came later, to its own first output word.
The first output word is where the drain of the decisions starts. While the
loop is busy this is the distance between successive status words, and the
drain of an isolated burst (about one cycle per decision) is not counted
against the loop. For example, an isolated K = 922 burst that passes after one
iteration on a 32-hypothesis grid must give its first data word within 10,800
cycles of its last sample.

A permutation packet word may be refused for a cycle, because its two table
entries take two writes on the single-port table, and so may the word that
follows the packet. A reset is placed at least four cycles after the last
permutation word taken, so that both entries of every word taken are in the
table.

A run prints ``BENCH PASS`` as its last line when no check failed, otherwise
the first twenty errors and ``BENCH FAIL``. Each check was seen to fail once
against a deliberately broken stand-in of the block (a third through-bus
stage, flipped through-bus data, a late reset release, tready high in reset,
tready low inside a slot, a slot refused with a bank free, a slot taken with
both banks busy, a permutation header held with the loop idle, a loop slower
than the bound, a wrong tid, output data that changes while held, tvalid
high in reset, one wrong data word, one missing and one extra expected
word). The required-word check failed on scratch copies of the
``drain_order`` case with a flipped status bit, a changed channel ID, a
changed data word, an extra and a missing entry; the hold check failed with
its count raised to 40 and on a copy of the RTL whose FINISH state ignores
``output_busy``. ``make bench-fill`` fails when its bench was built without
the fill (tried with the plain bench), and ``tests/estimator_reach.py
--fault``, which hands the estimator a hypothesis 1/16 cycle per symbol off,
fails all four of its sets.

Runs
----

Every run loads the permutation table first, because the memories start
with random contents in gate-level runs. The plusargs are ``+test=<run>``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - workload
     - three windows at one slot interval; see below
   * - qpsk_max
     - K = 922 pi/4-QPSK bursts at timing offsets -16, 0 and +16 over an
       8 x 4 search grid, each at a random grid point, gain and phase
   * - apsk_max
     - K = 960 16-APSK bursts, one at offset +16, at a noise level that needs
       several iterations (limit 6), so that the feedback bank carries a
       priori values from one iteration to the next
   * - early_stop
     - iteration limit 8; bursts whose CRC first passes after 1, 2, 3 and 4
       iterations, and one that first passes in the eighth
   * - config
     - every packet kind between back-to-back slots: pilot, format (both
       modulations, ring ratios 96 and 70, K from 32 to 512), puncturing,
       search grid, iteration limit, and two permutation reloads that must
       wait for the loop
   * - backpressure
     - random ``m_axis_tready`` at 50% and 12%, a long hold-off that stalls
       the next burst and refuses a slot, and gaps inside slots and packets
   * - empty_short
     - a burst whose energy equals the empty-slot threshold and noise one
       below it, low-energy slots, slots of 1, 63 and 64 samples, a
       100-sample slot captured into the bank of an earlier full burst, and a
       detection threshold equal to a burst's best metric with strong noise
       below it
   * - errors
     - every kind of malformed packet, each followed by a slot that must
       carry the configuration error flag; a rejected format packet followed
       by a burst decoded with the old settings; a permutation packet cut by
       an early tlast; packets inside slots; slots of 1,025 and 1,030 samples,
       with tlast and closed by a packet; the precedence of the outcomes
   * - reset
     - a reset with the block idle, and resets during capture, detection
       (2,000 cycles after the slot), decoding (first iteration) and the
       output drain; a reset during a permutation reload followed by a
       payload word without its header; a reset while a slot's first word
       waits for a bank; each followed by a word in the first cycle after reset
   * - off_grid
     - eleven full QPSK bursts (K = 922, Es/N0 about 7 dB) on a grid of six
       frequency bins 4,455 apart (about 1/15 cycle per symbol), each with a
       frequency off its nearest bin by +68, -68, +34 or a random amount of
       up to about half a bin (2^-16 cycle per symbol); each must decode to
       the transmitted bits
   * - drain_order
     - a burst that decodes while four noise-only slots follow it, with
       ``m_axis_tready`` held low from before its decoding ends; every slot
       must give its own status word, in slot order, and the fourth slot's
       first word must wait for a bank until the burst's data words are out
   * - stale_feedback
     - a 16-APSK burst at K = 960 that leaves confident a priori values in
       feedback words 400 to 402, then a permutation reload and a 16-APSK
       burst at K = 800 (puncturing 0xCCCC), whose tail symbols are those
       words; compared with a model that starts from empty memories. The
       ``bench-fill`` target runs it once more with the whole feedback bank
       overwritten by +127 and -127 before the second burst

The detection, decoding and drain resets are placed from the loop's cycle
counts: a search over H hypotheses takes ceil(H/3) x 1,056 + 30 cycles, and
the estimate 328 more.

Throughput and power windows
----------------------------

The workload run measures the loop and gives the activity for the power
figures. All its windows use the same slot interval, the one measured while
the loop is fully loaded. Full-load bursts are K = 922 pi/4-QPSK over a
32-hypothesis grid, at a noise level near the decoding threshold (Es/N0 of
about 2.5 dB), so that the decoder works as hard as on a marginal burst. One
CRC bit is inverted, so each burst runs exactly the default limit of four
iterations. Noise-only slots fall below the empty-slot threshold.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Window
     - Slots
   * - full load
     - six bursts, each slot presented as soon as tready allows; the window
       runs from the third slot's first word to the sixth, and the slot
       interval is the mean distance between the first words of slots three
       to six
   * - quarter load
     - slots paced at the interval in the pattern noise, noise, noise, burst,
       noise, noise, noise; the window covers the four slots from the third,
       so that it holds exactly one burst and none of the full-load tail
   * - idle
     - two noise-only slots with the through-bus static
   * - quiet
     - half an interval with no slots and a static through-bus

The run prints ``FIGURE burst_cycles N``, the longest interval between
successive status words of full-load slots, and the window boundaries as
``FIGURE full_start_ns``, ``full_end_ns``, ``quarter_start_ns``,
``quarter_end_ns``, ``idle_start_ns``, ``idle_end_ns``, ``quiet_start_ns`` and
``quiet_end_ns``. The sign-off power check takes the full-load window; the
power script takes the others from the same run.

Not covered
-----------

The bench runs in functional mode only: scan shift and ``test_mode`` are
covered by the scan simulation, and unknown states after reset by the
four-state simulation. The throughput bound is not asserted for slots whose
interval contains output backpressure, since the specification allows the
loop to stall there. Bursts are placed on grid points, except in the
``off_grid`` run, whose eleven bursts lie up to about half a bin beside
them in frequency. Doppler-rate bins closer than about 2^-10 cycle per symbol
squared are not resolved by the 32-symbol pilot, and a burst found in the
wrong rate bin does not decode, so such grids are not exercised. Output words
are checked against the model, so a fault shared by the model and the RTL is
caught only where it changes the decoded bits of a passing burst. The LANES
parameter is checked only at its default of three.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic and
runs every bench run against each. The first whole sign-off run caught 26 of
30 and 16 of 20, the fourth 28 of 30 and 16 of 20. The fifth, on the RTL
with the four-block estimator, caught 28 of 30 and 17 of 20 (one of the 20
proved equivalent). The survivors, and what answers each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Status
   * - tie rule of the detector inverted across rounds
     - killed since: ``empty_short`` ties two equal hypotheses in different
       rounds, and the mutant then reports frequency bin 1 in place of 0
       (a copy of the RTL with the mutant fails that run)
   * - one constant bit of a lane's accumulator clear (adds 32 to every
       segment of one lane)
     - killed since: the searched slot of zeros in ``empty_short`` gives that
       lane the best metric, as the fourth run showed
   * - the SISO's parity-zero compare stuck at 1
     - open, not analysed in full: it changes only the parity extrinsic,
       which reaches the outputs through the 16-APSK feedback alone
   * - reset of the SISO's forward-metric access flop removed
     - open, not analysed in full: the runs reset the block before every
       burst, and gate-level runs from random starts pass
   * - four enables that only save power (the loop's datapath gate, two lane
       operand isolations, an SRAM read register); in the fifth run the
       datapath gate's start term inverted and both lanes' isolation stuck
       open
     - open: a stuck-open enable changes no output; the power check and the
       gating share measure these, not the bench
   * - reset of the estimator's stage register removed (fifth run)
     - open at the block's ports: after a reset in mid-estimation the
       schedule runs on and reads the capture bank, which nothing uses, and
       a two-state run starts the register at zero. The symbol-path unit
       test kills it: a copy of the estimator with the mutant fails its
       check that a reset cancels the estimation
