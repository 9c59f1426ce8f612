Release 3.0
===========

Release 3.0 is commit 0782c59. It puts release 2.0's RTL and netlist on an
outline sized at the specification's 53% starting utilization, 2,250.72 x
1,421.28 um, with a pin table derived from release 2.0's for the shorter
edges (*Placement of release 3.0*). The RTL, the model, ``tests/cases/``
and the testbench are release 2.0's, byte for byte, and synthesis gives the
same netlist.

The release run
---------------

The commit was cloned into an empty checkout beside the lock and ``make
signoff THREADS=8`` was run there. It built the layout from ``rtl/``, ran
sign-off with the lock compared and the locked testbench, then the own
checks, sign-off's power windows and the bin study, three at a time. With
no patch in ``eco/`` the ECO steps did nothing:

.. code-block:: text

   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults
   (own checks, power windows and the bin study: all passed; make ended without error)
   no ECO patch in eco/
   no ECO patch in eco/

``signoff run signoff/brx.toml --release --out build/signoff/release`` in
the same checkout, after ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults

The whole run took 47 minutes. ``make ci`` in another clean checkout of
the same commit, with an empty ``HOME``, gave ``7 passed, 0 failed`` in 5
minutes 30 seconds, while the release run and other work shared the
machine. Its equivalence proof of
the placed netlist passed, and its floorplan check read 53.0% at the
floorplan with the spare cells.

The layout is the same, DEF for DEF, as that of the working checkout's run
at commit 31c7158 (whole-12), and its GDS differs from that run's only in
the dates of its records (every layer has the same shapes and area), whose scripts commit 90a85a7 changed only in
ways that leave this placement's tree as it was. The run at commit 5b978e1
(whole-13) recorded the figures in ``runs/signoff.csv``.

Own checks
----------

=========================================  =================================  ==============================
Check                                      Release 3.0                        Release 2.0
=========================================  =================================  ==============================
floorplan (CI)                             53.0% at the floorplan, all pass   47.0%, frozen outline
scan shift, 8 chains                       9,533 flops, pass                  9,533 flops, pass
four-state reset, RTL                      2 runs, pass                       2 runs, pass
four-state reset, final netlist            2 runs, pass                       2 runs, pass
gating share, through-bus on clock         99.80% (98.46% with the 128        99.80% (98.46%), 146 of 146
                                           spare flops), 146 of 146
clock tree, widest fanout                  8                                  8
views and hand-off constraints             134 of 134                         134 of 134
LEF against the table and 2.0's order      0 differences, 246 signal pins     (against 1.1's LEF) 0
power ratios, own check                    38.1% / 9.1% / 8.6%                38.3% / 9.3% / 8.7%
power ratios, sign-off's method            37.2% / 9.0% / 8.4%                           37.3% / 9.1% / 8.6%
bin study                                  pass, 6,000 bursts                              pass, 6,000 bursts
=========================================  =================================  ==============================

The power ratios are quarter load, idle and idle without slots, against
the full-load cell power.

Figures
-------

==================================  =====================  ===================
Figure                              Release 3.0            Release 2.0
==================================  =====================  ===================
die (um2)                           3,198,903              3,557,305
utilization, floorplan / final      53.0% / 55.6%          47.0% / 50.0%
setup, func / shift, slow (ns)      2.009 / 17.508         1.978 / 17.324
hold, fast / slow (ns)              0.129 / 0.367          0.130 / 0.361
clock latency / skew (ns)           1.898 / 0.252          1.886 / 0.234
port skew (ns)                      0.141                  0.129
SRAM clock leads, routed (ns)       0.429 to 0.478         0.447 to 0.514
logic cells / flops                 44,523 / 9,533         44,523 / 9,533
standard-cell area (um2)            1,076,126              1,076,015
wire (m)                            2.914                  2.966
power, full load, typical (mW)      25.21                  25.19
static drop, VDD / VSS              0.036% / 0.034%        0.036% / 0.021%
lines / branches covered            99.2% / 98.8%          99.2% / 98.8%
mutants caught                      28/30, 16/20           28/30, 16/20
burst cycles, full load             19,329                 19,329
wiring rings                        2                      0
==================================  =====================  ===================

The worst setup path runs inside the soft demapper, from ``scaled_imag``
into ``imag_magnitude``. The smaller die costs no slack, because the paths
that bind lie inside units and the through-bus crossing is 125.76 um
shorter.

Notes on passing checks
-----------------------

Every check of the release run passed, and ten of them carry 24 notes. A note
says what a check left out or only estimated, so the pass covers less than
the check's name suggests. The notes are the same as in release 2.0's
release run but for the figures of the ``ir`` and ``rtl`` notes. The table
gives each note as sign-off printed it (the survivors in short), what it
leaves open for the delivered block, and what else in the project covers
that ground.

.. list-table::
   :header-rows: 1
   :widths: 10 30 32 28

   * - Check
     - Note
     - Meaning for the block
     - Also covered by
   * - crossings
     - mode shift only shifts scan chains, and was not searched
     - Crossings were searched in functional mode only. In scan shift the
       reset synchronizer is bypassed and ``rst_core_n`` drives the
       registers directly, and no crossing was looked for there.
     - Nothing.
   * - crossings
     - an input that the SDC times against a clock is taken as synchronous
       unless a [[crossing]] names it
     - Every input but ``rst_core_n`` has an input delay on ``clk_core`` and
       was taken as synchronous without a check of its source. The chip
       must drive these ports from ``clk_core``, as the specification
       states for every interface.
     - Nothing. The port budgets of sign-off's timing checks rest on the
       same assumption.
   * - crossings
     - structure only: Gray coding, pulse widths and the data's stability
       are left to the bench
     - For the reset only the synchronizer's structure was checked. The
       shortest reset pulse and a release close to a clock edge were not
       analysed.
     - The bench's ``reset`` run and the reset check of every run assert
       and release the reset for whole cycles, in step with the clock. No
       test varies the pulse width or its phase against the clock.
   * - corners
     - IHP_rcx_patterns.rules is nominal only: max and min RC are its
       capacitance times 1.12 and 0.88
     - The wire parasitics of the slow and fast corners are the nominal
       extraction scaled, not extracted from corner rules. The setup slack
       of 2.009 ns (slow) and the hold slack of 0.129 ns (fast) rest on
       that scaling.
     - Nothing. The hand-off parasitics are scaled in the same way.
   * - equiv
     - compared only with scan_en = 0
     - The final netlist was proved equal to the synthesized one in
       functional mode only. The scan muxes and chains that layout adds
       were not proved.
     - The scan shift check passes a pattern through all eight chains of
       the final netlist (9,533 flops) at 25 MHz without delays. Capture
       cycles are not simulated.
   * - equiv
     - outputs not compared: scan_out[0] to scan_out[7]
     - The eight scan outputs, which exist only after stitching, were not
       compared.
     - The scan shift check compares every bit that leaves ``scan_out``
       with the pattern sent into ``scan_in``.
   * - mutants
     - all: set aside by rule, without proof, and redrawn: 28. Each changes
       only a RAM's idle pins, unused reads or order of words, or scan mode
     - Mutant 28 (``result_valid`` stuck at 1 as the load condition of
       turbo control's ``write_data``) was replaced by another draw because
       its change was judged to reach only RAM pins that are ignored. This
       was not proved.
     - Nothing. No unit test has been run against this mutant.
   * - mutants
     - survivor 25: ``u_siso_decoder.alpha_access`` is never reset
     - The block testbench does not see a missing reset of the SISO's
       forward-metric access flag at the ports.
     - The SISO unit test fails on a copy of the RTL with this mutant
       (``make unit-mutants``, as for the survivors below).
   * - mutants
     - survivor 27: ``u_channel_estimator.magnitude_sum[17]`` stuck at 0
     - The bench's bursts have channel gains of 400 or less and never set
       bit 17 of the estimator's magnitude sum.
     - The symbol-path unit test fails on both copies with this fault.
   * - mutants
     - survivor 97: ``state == ESTIMATE_START`` inverted in turbo
       control's ``datapath_enable``
     - No output word of the bench changes. The fault can leave three tail
       words of the feedback bank unzeroed between two 16-APSK bursts.
     - The turbo-control unit test fails on a copy with the mutant.
   * - mutants
     - survivors 99 and 106: ``lane_enable`` stuck at 1 in lanes 1 and 0
     - The lane's clock gate stays open. This costs power and changes no
       output.
     - The detector unit test fails on a copy with either mutant.
   * - mutants
     - survivor 108: ``anchor_ready | residual_load`` stuck at 1 in the
       estimator's divider gate enable
     - The divider's gate opens in every cycle of the unit clock. This
       costs power and changes no output.
     - The symbol-path unit test checks the gate's enable in every cycle
       and fails on a copy.
   * - routing
     - the router's checker skips some LEF58_ENCLOSURE rules of the LEF
     - The technology LEF's enclosure rules for the contact and via cuts
       were not checked on the routed database.
     - Sign-off's ``drc`` check runs the kit's main deck on the GDS, whose
       enclosure rules for these cuts (Cnt.c, V1.c to V4.c, TV1.c, TV1.d,
       TV2.c) found no marker.
   * - power
     - activity comes from a run without cell delays, so glitch power is
       left out
     - The full-load power of 25.21 mW leaves out glitch power, and so do
       the power ratios.
     - Nothing. The project's own power figures also come from zero-delay
       activity.
   * - power
     - activity is counted from 212925 to 792795 ns of the run's
       2.63906e+06
     - The figure covers the full-load window of the workload run (580 us)
       and nothing else.
     - ``make power-signoff`` runs the same power check on the quarter-load,
       idle and quiet windows, and ``make power`` repeats them with the
       layout tool's own analysis (*Own checks* above).
   * - ir
     - static, with ideal supplies: VDD over its 39 pin shapes on
       TopMetal1; VSS over its 38 pin shapes on TopMetal1
     - The drop of 0.036% is static, at full-load power, with every
       TopMetal1 stripe held at the supply. Dynamic drop and the drop on
       the chip's side are not included.
     - Nothing. The integration notes leave 2.4% of the 2.5% to the chip
       and give the block 0.1%.
   * - rtl
     - compared only with scan_en = 0
     - The final netlist was compared with the RTL in functional mode only.
     - The scan shift check, as for ``equiv``.
   * - rtl
     - outputs not compared: scan_out[0] to scan_out[7]
     - The scan outputs were not compared with the RTL.
     - The scan shift check, as for ``equiv``.
   * - rtl
     - not a full proof: 212 of 29478 compare points rest on 20000 random
       cycles (``u_burst_detector.gen_lane[0].u_lane.term_u[10]`` and 211
       more)
     - The next states of 212 register bits were not proved equal to the
       RTL. They showed no difference in 20,000 random cycles.
     - Sign-off's ``equiv`` check proves the final netlist equal to the
       synthesized one. Every bench run passes on the final netlist
       (sign-off's ``gatesim``). The project's own equivalence proof
       covers the placed netlist only (below).
   * - lvs
     - black boxes, not checked inside: the kit's two SRAM macros
     - The six SRAM macros were compared at their pins only.
     - Nothing.
   * - drc
     - black boxes, not checked inside: the kit's two SRAM macros
     - Spacing and shorts to the macros' metal were checked, and their
       inside was not.
     - Nothing.
   * - drc
     - the kit's extra rules were not run: this is a release of over 10,000
       cells
     - Only the kit's main deck was run on the release GDS.
     - A separate run with the extra rules on one core, on the same layout,
       found 0 markers in 129 minutes (*The kit's extra DRC rules*, section
       *Release 3.0*). It is not part of ``make signoff``.
   * - drc
     - density was not checked
     - Metal density was not checked, and the block adds no metal fill.
     - Nothing.

The 212 points of the ``rtl`` note, as the run of commit 5b978e1 lists
them, are ``term_u`` and ``term_v`` of the three correlator lanes (bits 3
to 17 of each, 90 bits), the channel estimator's products, weights and
derotation phase and slope (71 bits) and six registers of the soft
demapper (51 bits). Release 2.0's run listed 210 points of the same
registers.

The project's own equivalence proof holds ``scan_en`` at 0, leaves the
registers free, and compares the 117 outputs and the 756 input pins of the
six macros. Its report also counts 279 register data points of the
reference without naming them, and no line of its log or report names
``term_u``. The ``term_u`` bits are therefore not compared as points of
their own: their effect at the outputs and macro pins is proved, on the
placed netlist only.

.. list-table::
   :header-rows: 1
   :widths: 32 22 14 12 20

   * - Netlist
     - Verdict
     - Compared
     - Undecided
     - Time
   * - release 3.0, placed (``make ci``)
     - equivalent
     - 1,152 of 1,152
     - 0
     - 16 s
   * - release 2.0, placed
     - equivalent
     - 1,152 of 1,152
     - 0
     - 22 s
   * - release 2.0, signed off
     - no answer within the budget
     - 0
     - 24
     - 1,794 s (limit 1,800 s)
   * - release 3.0, signed off
     - no answer within the budget
     - 0
     - 16
     - 1,792 s (limit 1,800 s)
   * - release 3.0, signed off, a copy of the job with a budget of
       7,200 s on six threads
     - no answer within the budget
     - 0
     - 14
     - 7,194 s (limit 7,200 s)

A run without an answer is not a pass. The undecided points of both
signed-off netlists lie in the channel estimator's derotation phase
(``phase_index`` and ``slope`` in release 2.0's, ``slope`` alone in release
3.0's), registers that the ``rtl`` note also leaves to random cycles. The
runs on signed-off netlists used the proof's committed job on four threads,
outside ``make``, and a fourfold budget on six threads left 14 of the
``slope`` bits undecided, so more time alone does not settle them. The routed netlist is therefore held to the RTL by
sign-off's two checks alone: ``equiv`` against the synthesized netlist,
and ``rtl`` with 212 points on random cycles. The proof's own messages are
kept in ``tools/eqcheck/release_3.0.txt``.

What changed on the way
-----------------------

The first run on the new outline (commit 31c7158) passed every sign-off
check but ``rebuilt`` (the views were not yet committed) and ``record``
(outline figures against release 2.0's). The floorplan review then found
fifteen faults (findings 29 to 43 of the design review). Two were in
scripts: the tree stage's SRAM lead aim was narrower than its steps, and
the pin table's derivation did not check stretches or spacing. Both were
fixed in commit 90a85a7, which gives the same layout. The rest were in the
documents.

Reading the own checks' figures for this record showed that the clock tree
check had reported an all-register minimum and mean of ``-inf`` and every
interface offset as ``inf`` since release 2.0, because the spare flops'
tied clock pins have no arrival, and had passed. The check now leaves the
spare flops out and stops on any pin without a finite arrival (commit
b3f5425; a copy that kept them failed). It also showed that the
integration notes of release 2.0 gave pin spans (y 841.68 to 983.64 um on
the west and east edges, x 1,264.32 to 1,309.44 um for the sample input)
that were not those of the pin table; the notes now read the spans from
release 3.0's table.

Not run
-------

The kit's extra DRC rules are not part of the release runs. They ran
apart on one core on the same layout and found 0 markers in the maximal
rule set, in 129 minutes (*The kit's extra DRC rules*). The
ECO flow was not exercised on release 3.0's database, and the spare cells
were not used in a trial metal-only ECO. The bin study ran on its 16 x 2
grid at offset 0, and the netlist four-state run covers 5,006 cycles of
two cases, as in release 2.0. The project's equivalence proof gave no
answer on the signed-off netlist within its budget (above). The two
wiring rings were not rerouted. The placement was not tried at another
density or with unit regions on the new outline.
