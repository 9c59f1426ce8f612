Design review
=============

Before design work the plan went to reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Every finding below has its fix in
the specification. The last column names the bench run (``+test=NAME``) or
flow run that covers it, and the status column says whether that test
exists and passes, with the run that showed it. Sign-off runs 4 and 5 are
the whole sign-off runs recorded in ``runs/signoff_4.rst`` and
``runs/signoff_5.rst``. Findings 13 to 15 came from a second review of the
plan on the same terms, made after the block had been through sign-off
once; finding 13 changed the burst format. Findings 16 to 18 came from a
third review on the same terms, of the four-block pilot format, by reading
the specification, the interface and the RTL. Findings 19 and 20 came from
a review of ECO 1, the detector's window choice by score, on the same
terms, with the bin study and the patch. Findings 21 to 25 came from a
review of release 2.0's SISO design (row clock gates, a 10-bit tag, the
step index from the schedule) on the same terms, from the requirements and
the changed documents, before the RTL. Findings 26 to 28 came from a review
of release 2.0's channel estimator design (register group gates, one
divider for the slope, SNR and gain divisions) on the same terms, before
its RTL was taken into the design. Findings 29 to 43 came from a review of
release 3.0's outline, pins, grid, spare grid and SRAM clock plan on the
same terms, from the requirements, the changed sections and the kit's
views, before the layout of commit 90a85a7 was taken as the release's.
Findings 44 to 50 came from a review of release 3.1's power plan (the run
record *Power plan of release 3.1* and its trial layouts) on the same terms,
before its RTL and clock-tree changes were taken into the design. Findings
51 to 55 came from a second review on the same terms, of the changed plan
(root gates at the clock trunk, lane and ring gates, through-bus spacing,
the ECO stage's lead repair) and of the layout of commit 9c6711e.
Findings 56 to 60 came from a review of the 125 MHz grade's closure plan
(*Implementation*, section *Closure at 125 MHz*, with the run record
*Release 3.1 at 8 ns*) on the same terms, with the trial layouts t125-a
and t125-b, before the plan's flow changes were taken into the design.
Finding 61 was found on release 4.0 after its hand-off, and findings 62 to
68 came from a review of its fix on the same terms, from the requirements,
the changed RTL and documents, with short simulations and timing runs on a
trial layout, before the fix was taken into the design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 18 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A full-length burst does not fit a capture bank: QPSK with K = 960
       needs 966 data and 64 pilot symbols (1,030 > 1,024), and a
       1,024-symbol burst found at offset +16 ends at sample 1,055, so
       10-bit addresses wrap onto the preamble.
     - high
     - Slot of at most 1,024 samples, burst nominally at sample 16 and at
       most 992 symbols. QPSK carries K up to 922, 16-APSK up to 960.
       Addresses never wrap; an over-long slot is an error.
     - ``qpsk_max`` (offsets -16, 0, +16 at K = 922), ``apsk_max``,
       ``errors`` (overlength slot)
     - exists, passes (bench in sign-off runs 4 and 5)
   * - 2
     - The 16-APSK feedback bank cannot take code-2 writes in interleaved
       order (about 1,900 accesses on one port in 1,060 cycles), and its a
       priori values are unknown after reset in the first half.
     - high
     - Code 1 writes the systematic byte (Le1 + Le2) and the parity-1 byte in
       natural order, code 2 only the parity-2 byte, byte-masked; reads in
       even cycles, writes in odd ones. Demapper a priori values are zero in
       each burst's first code-1 half.
     - ``apsk_max`` against the model; the four-state simulation from reset
       through a 16-APSK burst
     - exists, passes (bench and reset_x run)
   * - 3
     - With the CRC checked in the next code-1 half, a burst passing after
       one iteration took about 11,730 cycles against 10,800.
     - high
     - CRC-16 checked during the code-2 half in interleaved order by
       position terms x^(K-1-j) mod g(x); verdict about 10 cycles after the
       half.
     - ``early_stop`` (limit 8, passes at 1 to 4 iterations, bound asserted
       per burst)
     - exists, passes (bench in sign-off runs 4 and 5)
   * - 4
     - Idle and quarter load left out empty slots; with a full search on
       every noise-only slot, idle is about 32% and quarter load about 49%.
     - high
     - All three power windows at the full-load slot interval; empty-slot
       test on the slot energy summed during capture skips the search.
     - ``workload`` (three windows), ``empty_short`` (bursts just above and
       noise just below the threshold), the power-ratio script
     - exists; workload and empty_short pass; ratios in the power run
   * - 5
     - At three lanes a 32-hypothesis grid takes 11,616 cycles against
       11,333; two lanes fall under 5,000 bursts/s; the unit table summed
       to 32,000, not 31,000.
     - high
     - Grid limited to 30 hypotheses for 3, 5 or 6 lanes; LANES 3 to 6 in
       practice; the locked goal follows the lane count chosen at the first
       synthesis.
     - first synthesis cell count; ``workload`` burst_cycles against the
       goal
     - done (first synthesis run); the locked limits hold ``bench_burst_cycles`` to 20,000 cycles for three lanes, and sign-off's ``goals`` check passes on 19,329 (commit edf3daf and every release since)
   * - 6
     - Tail steps went through the permutation table and extrinsic banks,
       reading unwritten entries (unknown in a four-state run) or code 1's
       tail LLRs as code 2's.
     - medium
     - For k >= K no table or bank access and zero a priori; code 2 takes
       its tail LLRs from its own tail symbols.
     - the four-state simulation; ``apsk_max`` and ``qpsk_max`` bit-exact
     - exists, passes (reset_x run, bench)
   * - 7
     - A burst that became correct in its last allowed iteration was
       reported as failed.
     - medium
     - The code-2 CRC covers every iteration, the last one included.
     - ``early_stop`` (a burst that first passes in the limit iteration)
     - exists, passes (early_stop passes at the limit of 8)
   * - 8
     - A configuration packet held capture until the loop drained, costing
       about 1,000 cycles between two slots.
     - low
     - Only a permutation packet waits; other packets go into the snapshots
       of the slots that follow.
     - ``config`` (packets between back-to-back slots)
     - exists, passes; a header can still wait at a slot boundary while both banks are busy (interface, tready)
   * - 9
     - The a priori path was counted as five cycles in one place and six in
       another.
     - low
     - Five clock edges from the trellis index register to the gamma
       register; the limit is six.
     - the SISO and loop unit tests; the path is drawn in the loop section
       of the specification
     - no separate assertion; the SISO and turbo-control unit tests check every result that the alignment feeds
   * - 10
     - SRAM input hold is 0.85 ns on the address at the slow corner, and
       clocking the macros early was optional.
     - medium
     - SRAM clock pins clocked 0.3 to 0.5 ns ahead of their registers, as
       part of the clock plan.
     - hold at the fast and slow corners in sign-off
     - exists, passes (slack in sign-off runs 4 and 5)
   * - 11
     - The size bar of 62,000 cells lets synthesis pass up to 93,000 cells,
       which the floorplan cannot hold.
     - low
     - No change: the bar is a ceiling against synthesis settings. The real
       size is held by the 31,000-cell plan, 53% utilization and the
       floorplan check.
     - first synthesis count; the floorplan check
     - done (size check and floorplan check pass)
   * - 12
     - Short and empty slots were searched over words they never wrote, so
       a short slot found an older burst again, and gate-level runs gave a
       different result from each random start.
     - high
     - Each slot keeps its length; reads at or past it return zero; a slot
       shorter than the search span is not searched.
     - ``empty_short`` (a short slot after a full burst in the same bank);
       gate-level runs from random and all-ones starts
     - exists, passes (empty_short; gatesim in sign-off runs 4 and 5)
   * - 13
     - The two 32-symbol pilot blocks of a full QPSK burst are 960 symbols
       apart. A frequency 1/960 cycle per symbol off the detector's
       hypothesis turns the phase once between them, both blocks read the
       same phase and the interpolation is flat, so mid-burst symbols are
       half a cycle out and the CRC fails at any SNR. The detector's 8-symbol
       segments cannot see such an error, and the slope within one block is
       too noisy to settle it.
     - high
     - The postamble became four 8-symbol blocks spread through the data.
       The preamble's slope predicts the first block, which is close, and
       each block's residual, taken modulo one cycle, corrects the slope for
       the next. The data follow one line through the preamble centre.
     - ``off_grid`` (eleven bursts up to half a bin off the grid), the
       symbol-path unit test, ``tests/estimator_reach.py``
     - fixed; on the two-block design ``off_grid`` failed all eleven bursts
       (``runs/off_grid.rst``); passes now (make bench at commit edf3daf; bench and gate-level runs in sign-off run 5)
   * - 14
     - A noise-only slot finishing while the previous burst drains could
       overwrite that burst's latched status or be dropped, since the only
       interlock sits in front of the next burst's first code-2 half.
     - high
     - No change needed: every slot result, a no-burst one too, waits in the
       loop's FINISH state until the output unit is free, and its capture
       bank stays owned until then, so backpressure reaches the input.
     - ``drain_order`` (four empty slots behind a burst under a long stall
       of ``m_axis_tready``)
     - already handled; passes on the design as it stood and now (make bench at commit edf3daf; sign-off run 5)
   * - 15
     - The first code-2 half of a 16-APSK burst demaps tail symbols and
       parity-2 bits with a priori bytes that an earlier burst, or the
       power-up, left in the feedback bank.
     - high
     - No change needed: estimation zeroes the three tail words of every
       16-APSK burst, and the first code-1 half writes whole words with zero
       parity-2 bytes, so no half reads a byte that its own burst did not
       write.
     - ``stale_feedback`` against a model that starts empty, once more with
       the bank filled with +127 and -127 (``bench-fill``), and the model
       test of a filled against an empty bank
     - already handled; passes on the design as it stood and now (make bench and bench-fill at commit edf3daf; sign-off run 5)
   * - 16
     - Rate bins that the detector cannot separate put bursts outside the
       estimator's reach. A full QPSK burst (Nd = 928) on a grid of three
       rate bins 32 x 2^-24 cycle per symbol squared apart, true rate 0:
       over the 32-symbol pilot the bins differ by about 0.001 cycle, noise
       picks the bin, and two bursts in three get a residual rate of 32.
       Block 4 then lies 972 x 588 / 2 x 32 x 2^-24 = 0.545 cycle off the
       straight line, the residual wraps and the CRC fails. The interface
       accepted any rate step.
     - high
     - A model study decoded the same bursts with the estimator as it is
       and with one that measures the rate from its pilot blocks. The
       measuring form lost more bursts at zero residual (25 against 5 of
       48 full QPSK bursts at 1.6 dB) than it saved, so the estimator
       stays. Its reach is a residual rate of 2 x 2^-24 (4 already loses
       bursts on 300 full QPSK bursts) and a residual frequency of 2,048 x
       2^-16. The search-grid packet now refuses a rate span (the
       rate step's magnitude times nr - 1) over 2 and a frequency step over 4,096, and the first rate
       is set from the predicted Doppler rate.
     - ``off_grid`` (refused grids, then bursts at residual rates of +2 and
       -2 and on a grid of span 2), ``errors``, the input unit test,
       ``tests/rate_study.py`` (``runs/rate_reach.rst``)
     - fixed; on the design as it stood ``off_grid`` failed (the rate grid
       was accepted and two full bursts failed their CRC); passes with the
       packet check
   * - 17
     - The interface stated the four-lane bound (34,000/4 + 2,300 n, 17,700
       cycles) for a block with three lanes that measures 19,329, so a
       testbench written from it fails every full-grid burst. It also named
       only one point where output backpressure stalls the loop. The
       specification gave the K = 922 burst as 80 cycles shorter (it is
       about 304) and 19,627 cycles where the loop section has 19,634.
     - medium
     - The interface states the three-lane bound once (34,000/3 + 2,300 n,
       at most 20,000) and both stall points: the first code-2 half, and
       every slot result waiting in the loop until the output is free. The
       specification takes the loop section's 10,917 + 2,179 n.
     - ``workload`` (checks 34,000/3), ``drain_order``
     - fixed in the documents; no design change
   * - 18
     - The estimator's prose said that one block's division runs while the
       next block is summed, with a weight of 31 or 31 + 2 T(j-1). The
       schedule table and the RTL are sequential and use 31, or 13 for
       block 4.
     - low
     - The prose follows the schedule and the RTL.
     - symbol-path unit test (results against the model, ``estimate_done``
       at cycle 328)
     - fixed in the documents; no design change
   * - 19
     - The patch changes the chosen window, but the documents said that the
       detector takes the largest metric and that outcome 3 means the best
       correlation is below the threshold. In a noise slot (16 x 1 grid,
       sigma 300) the largest metric is 245,656 at h = 12, t = 12, and the
       ECO chooses h = 8, t = 2 with 230,097; at a threshold of 245,656 the
       documents give outcome 0 and the ECO outcome 3 (66 of 200 such
       slots). The offset field of ``empty_short``'s channel 71 goes from 32
       to 7.
     - medium
     - The specification, the detector unit and the interface state the
       score, the weight, the formats and that the threshold applies to the
       chosen window's metric; the status fields name the chosen
       hypothesis.
     - ``empty_short`` and ``errors`` expected words from the patched model;
       detector unit test
     - fixed in the documents; no design change
   * - 20
     - The reset case of the detector unit test searched the same burst
       again after the interrupted search, whose choice does not lean on
       offset 0, so a copy whose window sums are not cleared on start
       passed it (28 of 28).
     - low
     - After the reset the test searches ``tie_across_rounds``, whose
       choice leans on the energy of offset 0.
     - detector unit test (the copy fails: offset 8 against 0)
     - fixed in the test; passes on the patched RTL
   * - 21
     - The SISO document's synthesis and verification figures were still
       those of the design before the change (2,304 tag bits, 3,843 buffer
       registers, about six flops a gate, 9,084 checks), although the new
       tag holds 960 bits and no RTL had the new ports yet.
     - medium
     - Figures taken again from the new RTL's synthesis and unit test.
     - trial synthesis of the unit; SISO unit test checks ``result_step``
       and ``result_sum``
     - fixed in the document with release 2.0's figures
   * - 22
     - The specification said that below the unit gates synthesis infers
       the gates, and the notes counted 55 gates, while the design adds 64
       gates in the RTL behind the SISO's unit gate.
     - low
     - The specification's clock gating paragraph names the row gates;
       counts are taken from the release 2.0 layout.
     - clock-gating and clock-tree checks, scan shift on release 2.0
     - fixed in the documents
   * - 23
     - The port table gave the extrinsic output as
       sat8(floor(3 (APP - Ls - La) / 4)), but the datapath uses La', so for
       Ls = 5, La = -128 and a small Le the table and the datapath differ by
       one.
     - low
     - The table writes La', as the model computes it.
     - SISO unit vectors with La = -128 against the model
     - fixed in the document; no design change
   * - 24
     - The documents did not say which value the tag's La is. In the
       first code-1 half bank 0 is read by the output drain, and a tag
       taken from the raw read data (37, say) would give a wrong Ls and
       feedback byte.
     - low
     - The tag's La is the same forced value as ``step_apriori``, zero in
       the first half.
     - loop unit test; ``stale_feedback`` and ``workload`` bench runs
     - fixed in the document
   * - 25
     - The first step may come in the cycle of ``siso_start``. After a half
       with N = 963 (r0 = 4), a half with N = 64 (r0 = 32) whose r0 came
       from the stored N would start the counter at 60 instead of 32, and
       every window and step index would be wrong.
     - low
     - r0 comes from ``siso_steps`` in the start cycle; the document says so.
     - SISO unit test with the first step in the start cycle after a half of
       another r0
     - fixed in the document; the RTL already takes r0 that way
   * - 26
     - The document said that the phase line takes each quotient before the
       next division starts, but the data line is written at cycle 327,
       after the gain division of cycles 306 to 326. Had D been held in a
       register that the gain division steps, a weak QPSK burst (K = 922,
       c_4 = 134, a gain quotient of 11,051) would get a data slope off by
       0.64 cycle at symbol 992.
     - medium
     - The document states that D stays in the slope quotient register,
       which the pass by 31 rotates back to D by cycle 327, and that the
       gain bits go only to the SNR and gain quotient register. The RTL
       already did so.
     - symbol path unit test (every data symbol against the model); bench
       runs
     - fixed in the document; the RTL was right
   * - 27
     - The sample register's gate was clocked from ``clk`` and opened on
       every ``sample_valid``, which also marks the detector's reads, so a
       searched slot clocked 24 flops 10,560 times while the unit was
       meant to be stopped.
     - low
     - Every group gate is clocked from the unit gate's output.
     - clock gating check; idle and quarter-load power
     - fixed in the RTL and the document
   * - 28
     - The specification's clock plan named unit gates, inferred gates and
       the SISO's row gates, but not the estimator's group gates.
     - low
     - The specification's clock gating paragraph names them, behind the
       unit gate with ``scan_en`` as test enable.
     - scan shift check; clock gating check
     - fixed in the document
   * - 29
     - The tree stage moves an SRAM's gate in steps of 0.1 to 0.4 ns, wider
       than its 0.42 to 0.48 ns aim. A lead of 0.30 ns goes to 0.407, then
       0.514, then back below 0.4 with a buffer, and the stage stops.
     - medium
     - A gate outside 0.4 to 0.5 ns steps towards the window, and a gate
       inside steps only if the predicted lead comes nearer 0.45 ns, so the
       passes end without swinging. The finish stage holds the routed
       leads to 0.4 to 0.5 ns.
     - tree stage log (``cts: pass``), finish figures ``sram_lead_*``
     - fixed in the script; routed leads 0.429 to 0.478 ns (commit 90a85a7)
   * - 30
     - The documents said the west macros keep their places and the height
       came out of empty room. The north row moves 75.6 um south, and the
       band loses 75.6 um at every x, the SISO's part included. The free
       core figure (1.83 of 2.68 mm2) was release 2.0's.
     - medium
     - The specification and implementation say which macros move and where
       the height comes from, and give release 3.0's free core from the
       placed run.
     - units picture and placement record of release 3.0
     - fixed in the documents
   * - 31
     - The integration notes gave release 2.0's spare columns (x 190 to
       2,180 um). In release 3.0 they stand at about 180 to 2,060 um, and
       column 1 (x 453 um) lies over the channel between the feedback bank
       and capture bank 0.
     - medium
     - Column positions restated from the placed run. Column 1's groups stand
       in the band (y 398 um and up), above the channel, because the grid
       spreads each column's rows between the blockages.
     - finish stage's spare check; placed DEF
     - fixed in the document; no group lies in a channel
   * - 32
     - ``flow/pin_table.py`` checked only the die, the south stretch's end
       and the order. Probe tables with a west pin at y 332.22 um, a north
       pin over extrinsic bank 1 and two south pins on one spot were
       accepted.
     - medium
     - The script takes each edge's stretch and stops on a pin outside it,
       off the track grid or closer than two tracks to its neighbour.
     - ``make pin-table``; the same probe tables now fail
     - fixed in the script (commit 90a85a7)
   * - 33
     - The integration notes still said the LEF's outline and pins equal
       release 1.1's and had no list of what changes for the chip in
       release 3.0.
     - medium
     - A table of changes from 2.0 to 3.0 (outline, pins, stripes, views,
       power, spare cells) and a corrected views section.
     - ``make lef-compare``
     - fixed in the document
   * - 34
     - The block's share of the static drop (0.03%) was a measurement of
       another layout, taken as the share with no margin.
     - medium
     - The block's share is 0.1% and the chip's 2.4%, and release 3.0's
       drop is measured against it.
     - sign-off ``ir`` on release 3.0
     - fixed in the document
   * - 35
     - The clock tree example gave leads of 0.41 to 0.45 ns and a mean of
       1.71 ns, which contradict the new aim and release 2.0's mean of
       1.886 ns.
     - low
     - The example is restated from release 3.0's tree stage and finish.
     - finish stage's clock report
     - fixed in the document
   * - 36
     - ``clk_core`` (x 1,416.48 um) is no longer at the centre of the south
       gap (1,353.68 um), though three places said so.
     - low
     - The documents say the clock is in the gap. The pin keeps its x, like
       the other south pins, so the chip's clock wiring need not move.
     - pin table
     - fixed in the documents
   * - 37
     - "Extrinsic bank 1 near the centre" was wrong: its centre is at
       x 682 um, the die's at 1,125 um.
     - low
     - The specification gives where the north row ends.
     - floorplan check
     - fixed in the document
   * - 38
     - The documents said the SRAM clock lead covers the address hold.
       The hold times are 0.85 ns (address) and 0.91 ns (data) at the slow
       corner against a lead of 0.5 ns at most.
     - low
     - The lead is said to add to the hold margin, and both hold times are given.
     - sign-off ``slack`` and ``macros``
     - fixed in the documents
   * - 39
     - The rail budget gave 0.24 uA per um, but a rail shared by two rows
       carries 0.47 uA per um.
     - low
     - Corrected, with its drop (about 0.07 mV).
     - sign-off ``ir``
     - fixed in the document
   * - 40
     - The core-size example gave 2,012 um and a gap of 722 um where its
       own rule gives 2,008 um and 718 um.
     - low
     - Corrected.
     - none needed
     - fixed in the document
   * - 41
     - The spare mix covers ECO 1's edit (about 890 gates) only by count:
       by type it is short of 33 a22oi, 32 inv, 11 nor2 and 5 o21ai cells,
       which other spare types must stand in for.
     - low
     - None. The mix was sized for a metal-only change of that size with
       substitution, and ECO 1 itself went into the RTL. The integration
       notes say the mix is sized by count.
     - none
     - open, listed
   * - 42
     - In the integration notes a "Power" heading had no text, so the drop
       and power figures fell under "Spare cells".
     - low
     - Headings restored.
     - document build
     - fixed in the document
   * - 43
     - The implementation's "rows of about 36 um" for a spare group read as
       the grid's rows, which are 88 to 175 um apart.
     - low
     - It now says the group's cells are laid in lines of about 36 um.
     - none needed
     - fixed in the document
   * - 44
     - The tree without 16-drive buffers raised the always-on tree from
       0.752 mW (60 buffers, trial A) to 0.840 mW (93 buffers, trial F),
       and trial F missed the idle and quarter-load budgets by sign-off's
       method (1.654 and 7.602 mW against 1.48 and 7.30).
     - high
     - Both tree variants were measured side by side on the final design
       (J1, J2) and the 16-drive buffer stays; root gates at the clock
       trunk, through-bus spacing and the lane and ring-scaling gates were
       added to the plan for the rest.
     - ``make power`` and ``make power-signoff`` on the release layout
     - fixed in the plan and the flow
   * - 45
     - The SRAM clock-lead scheme did not hold: the tree stage swung the
       feedback bank between 0.394 and 0.500 ns and stopped, and routing
       moved leads by up to 0.06 ns from the tree stage's estimates
       (capture bank 0 0.453 to 0.509 ns in trial A), so trials A to E had
       leads outside the 0.4 to 0.5 ns window.
     - high
     - The tree stage sizes its delay buffer, and the ECO stage holds the
       routed leads to the window in both directions (a short lead moves up
       its branch, then the buffer in front and the buffer to the SRAM are
       sized together). The plan describes it and gives figures of layouts
       that keep the window.
     - ECO figures ``sram_lead_min_ns``/``sram_lead_max_ns``; trial I
       (leads 0.394 and 0.503 ns mended to 0.440 to 0.472 ns)
     - fixed in the flow; the lead-short path ran once (trial I)
   * - 46
     - Fast-corner hold at the SRAM inputs fell from 0.153 to 0.279 ns
       (release 3.0) to 0.065 to 0.143 ns, and the feedback bank became the
       block's worst hold path (sign-off 0.062 ns); the implementation
       notes still said the SRAM inputs need 0.1 ns.
     - low
     - Figures stated in the run record and the implementation notes; the
       hold check of sign-off covers every macro pin.
     - sign-off ``slack`` (hold, fast corner)
     - fixed in the documents
   * - 47
     - Trial D's costs were given against release 3.0, not trial A, so part
       of the wrapper gate's and hold margins' effect was charged to it.
     - low
     - Corrected (against trial A: gated tree +0.085 and +0.285 mW at
       quarter and full load); rejecting trial D stands on its full load.
     - none needed
     - fixed in the document
   * - 48
     - The ring-term gate clocks 236 flops, not 252, and the ring scaling
       registers (50 flops) kept an enable multiplexer with the 16-APSK
       condition. The cell count and the hold-buffer count did not match
       the breakdown.
     - low
     - The ring scaling registers got a gate of their own; counts
       corrected.
     - ``make power`` (gated flops at quarter load); ``unit-tests``
     - fixed in the RTL and the document
   * - 49
     - ``make power-breakdown`` stopped on a ``max_cap`` repair buffer of
       the 3.1 layouts.
     - low
     - ``max_cap`` buffers count as repair buffers.
     - ``make power-breakdown`` on the release layout
     - fixed in the script
   * - 50
     - Trial E's row had no figures and measure 5 referred to hold figures
       that the record did not give.
     - low
     - Figures added.
     - none needed
     - fixed in the document
   * - 51
     - The plan gave the lane and ring gates 0.9 mW off full load, which is
       trial J2 against G and holds the bus spacing too; against H it is
       0.79 mW, and idle rose by 0.07 mW with the larger always-on tree.
     - low
     - Corrected in the run record, with the idle cost.
     - own power check of trials G, H, J1 and J2
     - fixed in the document
   * - 52
     - The plan put the command pipe within 0.05 ns of the mean arrival;
       the release layout's west stage sits +0.059 to +0.067 ns from it
       (sign-off's bar for port registers is 0.5 ns with macros).
     - low
     - The release's figures are given.
     - sign-off ``clocks`` (port skew 0.124 ns)
     - fixed in the document
   * - 53
     - The enable figures came from trials D and F. On the release layout
       the worst root-gate enable is ``s_axis_tvalid`` into the capture
       control's gate (2.657 ns setup, slow), the worst hold 0.489 ns
       (``siso_done`` into the sequencer gate, fast), and two lane segment
       gates have 0.319 and 0.335 ns of hold, below the 0.36 ns stated.
     - low
     - The release's figures are given; all slacks are positive.
     - sign-off ``slack`` (clock-gating checks)
     - fixed in the document
   * - 54
     - The tree stage left two SRAM leads at 0.487 and 0.498 ns, routing
       took them to 0.505 and 0.512 ns, and only the ECO stage mended them,
       but no report after the ECO gave the leads of each macro at both
       corners or the command pipe's spread.
     - low
     - The ECO stage writes ``7_eco.clock.rpt`` as the finish stage does;
       the plan says the ECO repair is the normal path for the leads.
     - ``7_eco.clock.rpt`` of the release run
     - fixed in the flow (same layout, DEF for DEF)
   * - 55
     - The Liberty views moved against release 3.0 at several ports (input
       hold of ``cmd_in_valid`` +0.612 ns and ``cmd_in_data`` +0.526 ns,
       clock-to-output of ``m_axis_tdata`` +0.348 ns, slow corner), all
       within the port budgets, while the specification calls the release a
       drop-in replacement.
     - low
     - The integration notes list the moved arcs by port group, so that a
       chip timed with release 3.0's views is timed again.
     - sign-off ``rebuilt``; views check
     - fixed in the document
   * - 56
     - The ECO stage's lead guard of 0.02 ns was smaller than the drift it
       covers. In trial t125-b the mends of both extrinsic banks took the
       permutation table's lead from 0.402 to 0.387 ns before any repair,
       and repair and routing then to 0.379 ns. A lead left at 0.421 ns
       ended at 0.419 ns, so one at 0.420 to 0.423 ns could end below
       0.4 ns and stop the flow at its last stage.
     - medium
     - The ECO stage measures all six leads again after every round of
       mends and after repair, and mends again (three rounds at most)
       until each lies within 0.42 to 0.48 ns. The rest of the drift is
       routing's own, 0.002 ns on the release layout.
     - ``7_eco.clock.rpt`` and sign-off ``clocks`` of the release run
     - fixed in the flow
   * - 57
     - Idle power rose from 1.413 mW (release 3.1) to 1.464 and 1.466 mW in
       trials t125-a and t125-b, 3.8%, more than full load (1.1%) or
       quarter load (1.8%), leaving 0.014 mW to the 1.48 mW budget. The rise
       is the always-on tree (0.600 to 0.668 mW in idle), which the plan
       did not name, and it said that the added power was in the full and
       quarter windows only.
     - medium
     - The plan gives the idle figures and their cause. The tree builder
       sizes the always-on tree against the timing of the placement it is
       given: at 8 ns it chose 66 buffers as before, 20 of them
       ``sg13g2_buf_8`` against 12. A tree built against 10 ns on the same
       placement came out with 216 ps of skew and an SRAM lead of 0.511 ns,
       outside the window, so the tree stays as built at 8 ns and the
       margin is listed as a weakness.
     - ``make power-signoff GRADE=brx`` of the release run (commit
       51c4630): idle 1.424 mW, 0.056 mW under the budget
     - open: margin listed
   * - 58
     - Four ``read_data`` registers sit at scan-chain ends (two fed from
       ``scan_in[0]`` and ``scan_in[1]``, two driving ``scan_out[0]`` and
       ``scan_out[1]``), so their late clock raised the port skew at the
       slow corner from 0.124 to 0.200 ns, over 2% of 8 ns and over the
       tree's 0.15 ns bound that the integration notes give (sign-off's bar
       with macros is 0.5 ns). ``scan_out[0]`` keeps 2.205 ns, below the
       plan's 2.25 ns.
     - low
     - Scan stitching moves the nearest other flop to a chain's start or
       end when an SRAM read register would stand there, and the tree stage
       stops if a read register is still reached from a scan port. Leaving
       the four registers on the mean arrival instead took the worst read
       to 0.004 ns in the router's timer. The plan says 2.2 ns.
     - sign-off ``clocks`` (port skew) of the release run
     - fixed in the flow
   * - 59
     - The documents described the 100 MHz block only: the interface gave
       100 MHz and 5,000 bursts a second, the integration notes gave the
       inside budgets at 10 ns only (3.2, 3.7 and 2.7 ns at 8 ns), the
       specification left the SRAM reads about 2 ns for wire and setup
       (0.035 ns for the 1024x32 macro at 8 ns without the lead), and the
       ``brx_125`` hand-off constraints were named nowhere.
     - low
     - The specification, interface and integration notes give both grades.
     - none needed
     - fixed in the documents
   * - 60
     - A functional ECO on this layout ran its own checks and its sign-off
       at one grade only.
     - low
     - ``make eco-checks`` runs both grades, and ``make eco-signoff`` runs
       one ECO configuration for each grade and stops when one is missing.
     - none: no ECO patch in ``eco/``
     - fixed in the flow
   * - 61
     - A reset reached every register clear as soon as ``rst_core_n`` fell.
       Falling 0.3 ns after the edge that writes permutation entry 6, it
       moved the table's address and data inside the macro's 0.85 ns hold,
       so any entry could be corrupted, and ``s_axis_tready``,
       ``m_axis_tvalid`` and ``cmd_out_valid`` fell between clock edges.
     - high
     - ``reset_sync`` takes both edges of the pin through its two flops, so
       every clear follows an edge. The internal reset gates the port flags
       and each SRAM's request, so these fall on timed paths ahead of the
       clears.
     - ``make reset-assert`` (resets 0.3 ns after and 0.2 ns before an edge
       of a permutation load); ``make reset-paths``
     - fixed; both fail on release 4.0's RTL and layout
   * - 62
     - The testbench's reference takes the internal reset as asserted with
       ``rst_core_n``, two edges before the block, so its ``reset`` run
       fails (18 errors at E1 and E2), and coverage and mutants cannot run.
     - high
     - The bench's reference follows the interface's Reset section: two
       flops that take the pin on every edge, without a clear, and
       ``cmd_out_valid`` held low while the internal reset is asserted.
     - bench ``reset`` on the RTL and on both netlists
     - fixed; the run fails on release 4.0's RTL (7 errors at E1 and E2)
   * - 63
     - At power-up the synchronizer is undefined until two edges with the
       pin low have passed, so the ports are unknown for two cycles, and
       for as long as the clock is stopped.
     - high
     - The interface and integration notes require ``clk_core`` to run in
       reset and say that the ports are undefined until the internal reset
       is first asserted. The four-state runs judge from then on.
     - ``make reset-x``, ``make reset-x-netlist``
     - documented
   * - 64
     - At 8 ns a clear moved the feedback bank's clock-gate enable 0.260 ns
       too late for the next edge, which could clip the SRAM's clock.
     - high
     - The internal reset gates each wrapper's request (macro enable and
       clock gate).
     - ``make reset-paths`` (the enables may not move while the internal
       reset is low)
     - fixed
   * - 65
     - ``make reset-paths`` counted the bypass mux's test-mode input as a
       raw reset endpoint, so it could never pass.
     - medium
     - That pin is accepted by name, its arc being cut by case analysis.
     - ``make reset-paths``
     - fixed
   * - 66
     - Leaving test mode with the pin low and the synchronizer holding 1
       ends the internal reset between edges, and ports take words while
       the pin is low.
     - medium
     - The interface and integration notes give the exit order: two edges
       with the pin low and ``scan_en`` at 0 before ``test_mode`` falls.
     - none: test-mode exit is not simulated
     - documented
   * - 67
     - The integration notes said that the neighbours need not be reset
       with the block, but a reset can drop ``m_axis_tvalid`` before its
       word is taken and cut a slot in two.
     - medium
     - The notes say what a neighbour that is not reset sees.
     - none needed
     - fixed in the documents
   * - 68
     - The documents said that a low pulse must span two edges; one edge
       suffices for a one-cycle reset, and a short pulse can be missed.
     - low
     - Both statements give the real rule.
     - ``make reset-assert`` (resets of six edges only)
     - fixed in the documents
