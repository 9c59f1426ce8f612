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

Grades
------

The layout is signed off twice, as ``brx`` at 10 ns (``signoff/brx.toml``)
and as ``brx_125`` at 8.0 ns (``signoff/brx_125.toml``). The second
configuration runs the testbench, the gate-level runs and the power window
at 8 ns, since ``design_125.json`` gives the bench that period. The own
checks run once for each grade (``make checks GRADE=brx`` and ``make checks
GRADE=brx_125``) with the grade's functional period in every simulation and
timing session, and ``make power-signoff`` runs at each grade too. The scan
shift runs at 25 MHz in both. The RTL is the same for both grades, so every
cycle count and latency that the bench checks is the same too. ``make
signoff`` runs both configurations and the checks of both grades.

Requirements and tests
----------------------

The table maps each requirement on the block's function, interface, reset
and tests to what covers it: a bench run (``+test=NAME``), a unit test, the
model test, one of the own checks, or a check of the sign-off command.
Statuses come from release 4.1's run unless a row names another run:
``make signoff`` and ``make ci``, each from a clean checkout of commit
0169738 with an empty ``build/``. ``make signoff`` gave SIGNOFF PASS at both
grades and passed every own check of both grades. ``make ci`` passed its
nine steps. "passes" below means that the covering runs passed there, at both
grades where the check depends on the period.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Requirement
     - Covered by
     - Status
   * - Results bit-exact against the Python model
     - every bench run (each output word against the model); the unit tests
       against the unit models (``make unit-tests``); every bench run on the
       netlists (sign-off ``gatesim``)
     - passes
   * - Decoded bits equal to the information bits sent
     - model test (``make model-test``, bursts of both modulations decode to
       the bits sent); required words of ``off_grid``, ``drain_order`` and
       ``stale_feedback``
     - passes
   * - Throughput: a full burst with four iterations within 34,000 / 3 +
       2,300 per iteration and at most 20,000 cycles at both grades, that
       is at least 5,000 bursts/s at 100 MHz and 6,250 at 125 MHz
     - ``workload`` (``FIGURE burst_cycles``, the sign-off goal of both
       configurations); the throughput bound on every slot of every run
     - 19,329 cycles (release run), so 5,173 bursts/s at 100 MHz and
       6,466 at 125 MHz
   * - Early stop on a CRC pass
     - ``early_stop`` (limit 8, bursts that pass after 1, 2, 3, 4 and 8
       iterations, iteration count compared); model test (noisy bursts stop
       before the limit, a failing block runs to it)
     - passes
   * - 6-bit channel LLRs, 8-bit saturating extrinsics, 10-bit modulo state
       metrics, extrinsic scaling by 0.75 truncated toward minus infinity
     - symbol-path unit test (LLRs of both modulations, with and without a
       priori values, against the model); SISO unit test (random, extreme
       and coded halves of 35 to 963 steps against the model); turbo-control
       unit test with the real SISO
     - passes
   * - A priori path of at most six cycles from trellis index to branch
       metric
     - turbo-control unit test, which counts the edges from the index
       register to the SISO's gamma register for every step (see the a
       priori path section)
     - passes
   * - Permutation table
     - ``config`` (reloads for K of 32 to 512), ``errors`` (a cut packet
       keeps the entries written before it), ``reset`` (a reload cut by
       reset), ``stale_feedback``; input unit test (table contents);
       turbo-control unit test (interleaved reads, bank contents against the
       model)
     - passes
   * - Capture ping-pong, two banks of up to 1,024 samples
     - input unit test (every slot read back from its bank, zeros past its
       length); ``empty_short`` (a 100-sample slot in the bank of an earlier
       full burst); ``backpressure`` and ``drain_order`` (a slot waits for a
       free bank); the input readiness check in every run
     - passes
   * - CRC-16 and the status word fields
     - every status word against the model in every run; required status
       fields (outcome, bins, offset) of ``off_grid``, ``drain_order`` and
       ``stale_feedback``; outcomes 2 to 6 and bit 3 in ``empty_short`` and
       ``errors``; loop unit test (CRC verdict on good and flipped blocks
       against the testbench's own CRC-16)
     - passes
   * - Detection over the search grid and timing offsets of -16 to +16
     - detector unit test (``make unit-detector``, three lanes);
       ``qpsk_max`` (offsets -16, 0 and +16); ``empty_short`` (both
       thresholds at their edges, the tie rule)
     - passes
   * - Estimation and demapping of pi/4-QPSK and 16-APSK, blocks up to 922
       and 960 bits
     - ``qpsk_max``, ``apsk_max`` (a priori values carried across
       iterations), ``off_grid``, ``stale_feedback`` and ``bench-fill``;
       symbol-path unit test; ``tests/estimator_reach.py``
     - passes
   * - Configuration packets
     - ``config`` (every kind between back-to-back slots, two permutation
       reloads that wait for the loop); input unit test (every valid packet,
       the fourteen settings of each slot's snapshot against the framing
       model)
     - passes
   * - Errors and malformed packets
     - ``errors`` (every malformed kind followed by a slot with the
       configuration error flag, a refused format packet, a cut permutation
       packet, packets inside slots, slots of 1,025 and 1,030 samples, the
       precedence of outcomes); input unit test (every malformed case and
       random traffic)
     - passes
   * - Search-grid limits (rate span and frequency step)
     - ``errors`` (three refused grids), ``off_grid`` (refused grids, bursts
       at residual rates of +2 and -2, a grid of span 2), input unit test
       (steps at, inside and just beyond each limit)
     - passes
   * - The detector's own choice at threshold, on bins and midway between
       them
     - ``make bin-study`` (``tests/bin_study.py``: the model with its
       detector in the loop against the nearest bin, 6,000 bursts on a
       16 x 2 grid, paired losses judged by an exact binomial test at
       p < 0.05/32); detector unit test (three late-pick bursts)
     - fails on release 1.0 (16-APSK K = 960 at 6.8 dB, rate midway: 10/0,
       p = 0.00098); passes with ECO 1, which is what ``make eco-checks``
       runs
   * - Output backpressure
     - ``backpressure`` (random ``m_axis_tready`` at 50% and 12%, a hold-off
       of 20,000 cycles); ``drain_order`` (four empty slots behind a burst
       under a long hold-off); the output hold check in every run; loop unit
       test (four ready patterns)
     - passes
   * - Through-bus: two cycles of latency, no backpressure
     - the through-bus check in every run (``cmd_out_*`` equals ``cmd_in_*``
       of two cycles before in every cycle, random words, words in reset
       dropped)
     - passes
   * - Reset alone in mid-traffic, no transfer in reset, an access in the
       first cycle after it
     - ``reset`` (idle, capture, detection, decoding, output drain, a
       permutation reload, a slot start waiting for a bank); the reset and
       through-bus checks in every run; input unit test (resets in every
       phase, a word in the first cycle after each); loop unit test (reset in
       mid-drain); symbol-path unit test (reset cancels an estimation);
       ``make reset-assert``
     - passes, on the RTL and on both netlists. The ``reset`` run fails on
       release 4.0's RTL (7 errors, ``cmd_out_valid`` low at E1 and E2)
   * - A reset near a clock edge: SRAM pins and port flags change only
       after an edge, the permutation table keeps every entry but those
       that the interface allows to be lost
     - ``make reset-assert`` (RTL, kit SRAM model: a full table, then
       ``rst_core_n`` falling 0.3 ns after the edge that writes entry 6 and
       0.2 ns before the edge that writes entry 9 of a reload; every change
       of the table's request pins and of the port flags and data must fall
       on a rising edge, the port rules from E1 to the first cycle after the
       reset, all 1,024 entries compared after each reset); ``make
       reset-paths`` (final layout, both corners, the timer's clear arcs
       on: the raw reset reaches only the synchronizer, the other SRAM pins
       meet setup and hold after a clear, and the port flags and each SRAM's
       enable and clock-gate enable cannot move while the internal reset is
       low)
     - passes; both fail on release 4.0's RTL and layout (25 errors; 4,504
       endpoints that the raw reset reaches and 32 paths that move the held
       pins)
   * - No control output unknown after reset (four-state run)
     - ``make reset-x`` (``qpsk_max`` and ``apsk_max`` on the RTL);
       ``make reset-x-netlist`` (``config`` and ``errors`` for 5,000 cycles
       each on the final netlist, with the kit's cell and SRAM models and
       the scan inputs at 0, every valid, ready, last and user output
       checked from reset on, and each data output while its valid is high)
     - passes (RTL and netlist of the release run)
   * - Scan shift through every chain at 25 MHz
     - ``make scan-shift`` on the final netlist
     - eight chains of 1,191 or 1,192 flops (9,533), pattern passed; the
       128 spare flops are on no chain
   * - Gate-level runs
     - sign-off ``gatesim`` in both configurations (every bench run on the
       netlists, four starts each, random and all ones)
     - passes, 24 of 24 items
   * - Coverage and mutants
     - sign-off ``coverage`` and ``mutants``
     - lines 99.2%, branches 98.4%, mutants 28 of 30 and 16 of 20 at both
       grades
   * - Clock gating share of at least 90% outside the through-bus, and
       the through-bus flops ungated
     - ``make clock-gating`` on the final layout, which also traces the
       clock of each of the 146 command-pipe flops to ``clk_core`` through
       buffers and inverters and counts every flop apart from its clock pin
     - 99.98% (98.63% counting the 128 spare flops), 146 of 146 on the
       bare clock (release 4.0 run, commit 51c4630)
   * - Idle at most 15% and quarter load at most 40% of full-load cell power
     - ``make power-signoff`` at each grade (sign-off's power check on
       each window of the ``workload`` run); ``make power`` as the cross
       check
     - idle 7.1%, quarter load 35.7% at both grades (release 4.0 run,
       commit 51c4630; the cross check 6.7% and 36.2%)

These requirements are covered only in part, or not at all:

* The a priori path is counted in the turbo-control unit test only, with
  the real SISO behind it, not in the block testbench, which sees ports
  alone.
* The bin study runs the model on a 16 x 2 grid at offset 0 only, with four
  lanes' grid size. A three-bin rate grid, other timing offsets and
  interference were not run, and its counts cannot resolve the effect of a
  rate residual of 2 against 0. It runs on the model, which the detector
  unit test holds bit-exact to the RTL.
* The gating check finds the through-bus flops by name, and their count of
  146 is a setting of the check, not read from the RTL.
* Throughput is measured on K = 922 pi/4-QPSK bursts (992 symbols), the
  longest that fit a slot, not on 1,024 symbols. The bound is not asserted
  for slots whose interval holds output backpressure.
* ``make reset-assert`` places two resets, on two edges of one reload, at
  fixed offsets, with ``m_axis_tready`` low, and watches only the
  permutation table's pins. It runs at zero delay, so a clear that lands
  in the edge's time step is not told from one a cycle later, and entries
  that the interface allows to be lost may hold the old or the new value.
  ``make reset-paths`` only reports the unit and row clock gates' enables,
  which clears can move late in the cycle at 8 ns, because those gates
  clock registers that the same reset clears or whose contents it
  discards. Leaving test mode in reset is not simulated.
* An access in the first cycle after reset is checked on the sample port and
  the through-bus. The output port has nothing to offer in that cycle, since
  reset empties it. A reset within two cycles of a permutation word's
  acceptance is kept out of the runs, because the interface allows the loss
  of that word's entries.
* The four-state run of the RTL covers two cases with ``m_axis_tready``
  always high. The netlist's four-state run covers the first 5,000 cycles of
  two other cases at zero delay: no 16-APSK burst, no long backpressure, no
  reset in mid-traffic and no reset in test mode. The kit's cell models may
  resolve some unknowns that silicon would not.
* The scan check only shifts. Capture cycles, the reset in test mode and
  hold races along the chains are not simulated, and the shift timing is
  left to sign-off's ``shift`` mode.
* The numeric formats are compared value for value with the model. No test
  counts how often an extrinsic saturates or a state metric wraps.
* The SNR field is compared with the model only. ``tests/estimator_reach.py
  --snr-table`` prints the mean estimate against Es/N0 but asserts nothing.
* The block does not check that the permutation table holds a permutation,
  and no run loads one that does not.
* The power ratios and the gating share are own checks on the final layout.
  The SRAM share of power rests on the kit's typical model, and glitches are
  not counted.
* Flat timing across a hierarchy does not apply, since the block is one flat
  level.
* Three branches of the turbo sequencer in ``turbo_control.v`` are never
  reached, which leaves branch coverage at 98.4%: the waits of IDLE for
  ``slot_pending``, of DETECT for ``detect_done`` and of HALF for
  ``siso_done``. The sequencer's clock gate ``u_sequencer_gate`` stops its
  clock in exactly those cycles, so the branches that keep the state are
  never clocked. The branches stay in the RTL because they make the state
  machine correct whether its clock is gated or not. The gate is a power
  measure alone, and it can be changed, held open or removed (by an ECO,
  for example) without a change of function, while the RTL keeps the state
  table of the specification (*Burst loop*, *Slot sequence*).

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

Equivalence of the netlists
---------------------------

Sign-off's ``equiv`` and ``rtl`` checks compare the synthesized and final
netlists with the RTL in their own ways. The project's own proof
(``make equiv-ci`` in CI, ``make equiv-final`` in ``make signoff``) proves
the placed netlist equal to the RTL with the synthesis hints, registers
free and ``scan_en`` held at 0, and then the final netlist equal to the
placed one register by register. The two steps together cover the clock
tree, repair, routing and ECO changes, and each passes only with every
compare point proved. A direct proof of the routed netlists of releases
2.0 and 3.0 against the RTL ran out of its budget on the derotation phase's
slope, because the router's repair had swapped the inputs of gates whose
form the hints follow; since release 3.1 the repairs keep logic and pin
order (*Implementation*, clock tree and routing).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic and
runs every bench run against each. The first whole sign-off run caught 26 of
30 and 16 of 20, the fourth 28 of 30 and 16 of 20. The fifth, on the RTL
with the four-block estimator, caught 28 of 30 and 17 of 20 (one of the 20
proved equivalent). A mutant check alone on commit 11ce4db (``--only mutants``) caught 28 of
30 and 17 of 20 again: one of the 20 proved equivalent, and two of the 30
were set aside (the permutation table's macro clock gate stuck open, and
the load condition of turbo control's bank write register stuck at 1).

With ECO 1 the RTL differs, and so does the draw. Sign-off's run of the
ECO configuration caught 27 of 30 and 17 of 20. Its survivors are the
release's 25, 29, 96, 98 and 105 and a new one, 31: ``~halved_imag[19]``
stuck at 1 in the channel estimator's output saturation, which turns a
negative imaginary symbol that saturates into -1 instead of -256 (in units
of 1/32). No test drove the estimator's output into saturation, so the
symbol-path unit test has a slot whose data symbols are twelve times the
pilots' amplitude, and a copy with the mutant fails it (538 failures).

Release 2.0's RTL differs again in the SISO and the estimator. Its whole
sign-off run on commit 9e3abaf caught 28 of 30 and 16 of 20. The survivors
are the SISO's ``alpha_access`` reset (25), turbo control's datapath gate
(97), the lanes' gate enables (99, 106), and two new ones in the estimator:
bit 17 of the magnitude sum (27) and the divider gate's enable (108). The
symbol-path unit test gained a slot and a gate check for the two new ones.
Release 3.1's run on commit cfc7f8a caught 28 of 30 and 16 of 20 with the
same survivors, lane 0's gate enable now numbered 107; ``make unit-mutants``
killed all of their copies on release 3.1's RTL. Release 4.0 keeps that RTL.
Its runs on commit 51c4630 at both grades caught 28 of 30 and 16 of 20 with
the same survivors, and ``make unit-mutants`` killed all 15 copies again.
Release 4.1's runs on commit 0169738 at both grades caught 28 of 30 and 16
of 20 with the same survivors, and ``make unit-mutants`` killed all 15
copies on its RTL, with the two SRAM wrapper copies following the wrapper's
new request gate.

Most survivors change nothing at the block's ports, so each is answered by a
unit test that looks inside its unit. ``make unit-mutants`` builds a copy of
the RTL for each of them (``tests/units/mutant_copies.py``) and runs the
unit test that answers it. Every copy must fail, and a copy whose testbench
does not build or run counts as a miss. The unit tests are not part of the
sign-off check, which runs the block testbench only, so the sign-off figures
above do not change.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Survivor
     - Site
     - Status
   * - tie rule of the detector inverted across rounds
     - ``burst_detector.v``
     - killed since: ``empty_short`` ties hypothesis 1 (lane 1 of round 0)
       with hypothesis 3 (lane 0 of round 1), and the mutant then reports
       rate bin 1 in place of 0 (a copy of the RTL with the mutant fails
       that run)
   * - one constant bit of a lane's accumulator clear
     - ``correlator_lane.v``
     - killed since: the searched slot of zeros in ``empty_short`` gives that
       lane the best metric
   * - the SISO's parity-zero compare stuck at 1
     - ``siso_llr_unit.v`` line 38, in ``parity_zero``
     - caught by ``stale_feedback`` in the mutant check on commit 11ce4db. The SISO unit test
       compares every parity extrinsic with the model and fails on a copy
       with the mutant (4,507 of 9,394 checks)
   * - reset of the SISO's forward-metric access flop removed
     - ``siso_decoder.v`` line 66, ``alpha_access``
     - open at the block's ports. The SISO unit test resets the unit in the
       fifth window of a 256-step half, after 48 results, and starts the
       same half in the first cycle after the reset. Its results match the
       model even with the mutant, but the check that neither window buffer
       is accessed outside a half fails during the reset and in the first
       cycle after it
   * - datapath clock gate of turbo control: the ESTIMATE_START term
       inverted
     - ``turbo_control.v`` line 325, ``datapath_enable``
     - open at the block's ports. The turbo-control unit test checks that
       the gate is closed in every loop state outside ESTIMATE_START to
       HALF_END, and fails on a copy in the first idle cycle. The mutant is
       not only a power fault: with the gate closed in ESTIMATE_START the
       tail-word counter keeps its count from the previous 16-APSK burst, so
       the next 16-APSK burst without a reset in between leaves its three
       tail words of the feedback bank unzeroed. The unit test's bank and
       output comparisons fail on the copy as well. The block testbench
       gives the same output words with it, ``stale_feedback`` included
   * - clock gate enable of lanes 0 and 1 stuck at 1
     - ``correlator_lane.v`` line 86, ``lane_enable`` in ``gen_lane[0]`` and
       ``gen_lane[1]``
     - open at the block's ports. The detector unit test checks that every
       lane's gate is closed from the eighth cycle after its last symbol,
       which covers 14,101 lane cycles at three lanes, 12,472 of them in
       searches that leave the lane without a hypothesis. A copy with the
       mutant in one lane fails in that lane's first idle cycle
   * - read register enable of an SRAM wrapper (earlier runs, not drawn on
       commit 11ce4db)
     - ``sram_1024x16.v`` and ``sram_1024x32.v``, lines 66 and 70 (50 and
       54 before release 4.1's request gate)
     - killed by the SRAM unit test, which runs both wrappers with the kit's
       macro models. It checks that the read register is enabled only in
       the cycle after a read, and overwrites the macro output in every
       other cycle, so a register that loads then shows a wrong word. Copies
       with ``request & ~write`` stuck at 1 and with the load condition stuck
       at 1 fail, and so does a copy with the macro clock gate stuck open,
       whose edge count differs from the request count
   * - reset of the estimator's stage register removed
     - ``channel_estimator.v`` line 87, ``stage``
     - open at the block's ports. The symbol-path unit test kills it: a copy
       with the mutant fails its check that a reset cancels the estimation
   * - ``~halved_imag[19]`` stuck at 1 in the estimator's output
       saturation (ECO 1's draw)
     - ``channel_estimator.v`` line 388, ``symbol_imag``
     - killed in the symbol-path unit test by a slot whose data symbols
       saturate the output in all four quadrants (538 failures on a copy
       with the mutant)
   * - ``magnitude_sum[17]`` stuck at 0 in the estimator (commit f849a03's
       draw)
     - ``channel_estimator.v`` line 543, ``magnitude_sum``
     - open at the block's ports, whose bursts have channel gains of 400 or
       less. At about 206 per unit of gain (the ratio in the unit-test
       slots) their group magnitudes sum to some 82,000, below 2^17. The
       symbol-path unit test already killed it through its two clipped
       slots, whose sums pass 2^18, but no slot set bit 17 of the final
       sum, and a copy whose divider alone reads that bit as 0 passed. A
       strong unclipped slot with a sum of 179,386 now fails both copies
       (2,782 and 1,024 failures)
   * - ``anchor_ready | residual_load`` stuck at 1 in the enable of the
       estimator's divider gate (commit f849a03's draw)
     - ``channel_estimator.v`` line 634, ``u_divider_gate``
     - a power fault only: the gate then opens in every cycle of the unit
       clock, but each division loads what it reads, the phase line takes
       the quotients in the cycle after the last step, and the mantissa and
       shift stay frozen, so no output changes (a copy passes every output
       check of the symbol-path unit test). The unit test checks the gate's
       enable against the estimation schedule in every cycle, and the copy
       fails it from the first cycle after reset (46,662 failures)

A priori path
-------------

The turbo-control unit test measures the a priori path of every step. For
each trellis index read from the permutation table in a code-2 half, or from
bank 0 in a code-1 half, it counts the clock edges from the index register,
which drives the read address, to the SISO's gamma register, which takes the
step at the end of its ``step_valid`` cycle. It also checks that the step's
a priori value is the word read for its index, and with the SISO's RTL that
the gamma register then holds Ls + La'. The test fails when a path is longer
than the limit of six edges, when a path through the table differs from the
five edges of the specification or one from bank 0 differs from three, and
when a step below K in a half with a priori values has no read.

On commit 11ce4db it measures 9,566 table reads at five edges and 5,574
bank-0 reads at three. A copy with one more register between the banks' read
data and the SISO, with the a priori counter started one cycle earlier so
that the decoding stays right, measures six and four edges. It fails the
five-edge and three-edge checks and passes the limit, which allows six. A
copy with two more registers measures seven and five edges and fails the
limit check as well.

