Release 3.1
===========

Release 3.1 is commit cfc7f8a. It keeps release 3.0's function at the
ports and its frozen abstract (the outline and every pin and supply stripe)
and lowers the idle and quarter-load power. The breakdown of release 3.0's
power, the trial layouts and the plan are in *Power plan of release 3.1*. The
changes are:

- Clock gates in the RTL for registers that were clocked without loading:
  the SRAM wrappers' read data and ``read_pending``, the turbo sequencer,
  the soft demapper's 16-APSK ring terms, ring scaling and a priori word,
  the detector's lane hypotheses and each lane's segment stages.
- The 26 root gates stand where the clock trunk meets the middle of the
  through-bus band.
- The 73 through-bus wires are routed at twice the layers' spacing.
- Hold is repaired to 0.05 ns at the tree stage and on global routes, and
  to 0.01 ns in the ECO stage, in place of release 3.0's 0.1 ns.
- The ECO stage holds the routed SRAM clock leads to 0.4 to 0.5 ns.
- Repairs keep the logic's form and pin order (``-skip_pin_swap``).
- ``make signoff`` also runs ``make equiv-final``.

The release run
---------------

The commit was cloned into an empty checkout beside the lock, with
``build/`` a link to an empty folder, and ``make signoff THREADS=8`` was
run there. It built the layout from ``rtl/``, ran sign-off with the lock
compared and the locked testbench, then the own checks, sign-off's power
windows, the bin study and the project's equivalence proof of the final
netlist, three at a time. With no patch in ``eco/`` the ECO steps did
nothing:

.. code-block:: text

   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults
   views check: 134 passed, 0 failed
   lef_compare: size 2250.72 x 1421.28, 246 signal pins (east 73, north 52, south 48, west 73), 248 pins with 323 shapes compared with the reference; 0 differences
   BIN STUDY PASS
   (own checks, power windows, bin study and equivalence proof: all passed; make ended without error)
   no ECO patch in eco/
   no ECO patch in eco/

``signoff run signoff/brx.toml --release --out build/signoff/release`` in
the same checkout, after ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults

The whole run took 43 minutes. ``make ci`` in another clean checkout of
the same commit, run through ``.ci/run`` with an empty ``HOME``, gave
``7 passed, 0 failed`` in 5 minutes 54 seconds while the release run shared
the machine. Its floorplan check read 52.7% at the floorplan with the
spare cells, and its equivalence proof of the placed netlist passed.

The layout is the same, DEF for DEF, as that of the candidate run at commit
9c6711e (whole-15), and so is the final netlist. Its GDS differs from that
run's only in the dates of the library and structure records, and every
other record is the same. The run of that commit with ``--record``
(whole-16) recorded the figures in ``runs/signoff.csv``.

Own checks
----------

=========================================  =================================  ==============================
Check                                      Release 3.1                        Release 3.0
=========================================  =================================  ==============================
floorplan (CI script)                      52.7% at the floorplan, all pass   53.0% at the floorplan, all
                                                                              pass
scan shift, 8 chains                       9,533 flops, pass                  9,533 flops, pass
four-state reset, RTL                      2 runs, pass                       2 runs, pass
four-state reset, final netlist            2 runs, pass                       2 runs, pass
gating share, through-bus on clock         99.98% (98.63% with the 128        99.80% (98.46%), 146 of 146
                                           spare flops), 146 of 146
clock tree, widest fanout                  8                                  8
views and hand-off constraints             134 of 134                         134 of 134
LEF against the table and 3.0's LEF        0 differences, 248 pins with 323   (against the table and 2.0's
                                           shapes                             order) 0 differences
power ratios, own check                    36.1% / 6.7% / 6.0%                38.1% / 9.1% / 8.6%
power ratios, sign-off's method            35.6% / 7.1% / 6.4%                37.2% / 9.0% / 8.4%
power budget, sign-off's method            pass, 19.92 / 7.10 / 1.41 mW and   none
                                           35.6% / 7.1%
bin study                                  pass, 6,000 bursts                 pass, 6,000 bursts
equivalence, placed netlist to RTL         1,212 of 1,212 points, 16 s        1,152 of 1,152 (``make ci``)
equivalence, final to placed netlist       49,628 of 49,628 points, 2 s       not in ``make signoff``
=========================================  =================================  ==============================

The power ratios are quarter load, idle and idle without slots, against
the full-load cell power. The budget holds sign-off's method to the plan's
figures for cells (at most 21.82 mW at full load, 7.30 mW at quarter load
and 1.48 mW in idle) and to release 3.0's ratios. The bin study runs on
the model, which is release 3.0's, and its table is the same as release
3.0's row for row. The floorplan script, which ``make ci`` runs on its own
placement, was also run by hand on the release run's floorplan and placed
DEFs, with the same result.

The two equivalence rows are ``make equiv-final``. The first proves the
placed netlist equal to the RTL with the synthesis hints, registers free
and ``scan_en`` held at 0. The second proves the final netlist equal to the
placed one register by register, so the clock tree, repair, routing and
ECO changes are covered. A direct proof of the final netlist against the
RTL, run apart on the candidate run's netlist (the same file), was also
equivalent, 1,212 of 1,212 points in 13 s. The direct proofs of releases
2.0 and 3.0 gave no answer within their budget, because repair had swapped
the inputs of gates whose form the hints follow (*Verification of the brx
block*, section *Equivalence of the netlists*).

Figures
-------

==================================  =====================  ===================
Figure                              Release 3.1            Release 3.0
==================================  =====================  ===================
die (um2)                           3,198,903              3,198,903
utilization, floorplan / final      52.7% / 55.0%          53.0% / 55.6%
setup, func / shift, slow (ns)      1.988 / 17.275         2.009 / 17.508
hold, fast / slow (ns)              0.064 / 0.175          0.129 / 0.367
clock latency / skew (ns)           1.926 / 0.316          1.898 / 0.252
port skew (ns)                      0.124                  0.141
SRAM clock leads, routed (ns)       0.415 to 0.482         0.429 to 0.478
logic cells / flops                 43,789 / 9,533         44,523 / 9,533
clock gates                         150                    130
standard-cell area (um2)            1,057,055              1,076,126
wire (m)                            2.894                  2.914
power, full load, typical (mW)      23.30                  25.21
cells, full / quarter / idle (mW)   19.92 / 7.10 / 1.41    21.82 / 8.11 / 1.97
static drop, VDD / VSS              0.074% / 0.036%        0.036% / 0.034%
lines / branches covered            99.2% / 98.4%          99.2% / 98.8%
mutants caught                      28/30, 16/20           28/30, 16/20
burst cycles, full load             19,329                 19,329
wiring rings                        1                      2
==================================  =====================  ===================

The power rows are sign-off's method at the typical corner, the first
with the SRAMs and the second for the cells alone. The worst
setup path now runs in the channel estimator, from ``rate`` into the
derotation phase's ``slope``, with 0.021 ns less than release 3.0's worst
path in the soft demapper. The worst hold path is the feedback bank's data
input from turbo control's ``feedback_data`` at the fast corner, as the
review of the plan expected once the ECO stage's hold aim fell to 0.01 ns
(*Design review*, finding 46). The SRAM leads are after the ECO stage, which
mended two leads that routing had taken to 0.505 and 0.512 ns. The three
new uncovered branches are the waits of the turbo sequencer (a slot, the
detector, the SISO), whose gate stops the sequencer's clock in exactly
those cycles, so the branch that waits is never clocked.

The ports' worst slacks in functional mode (``flow/port_slacks.py`` on the
sign-off runs of both layouts) moved with the Liberty views (*Integration
notes*, section *Changes for the chip in release 3.1*), and every group
keeps positive slack at its budget:

===================  ===============  ===============  ===============  ===============
Port group           Setup, slow,     Setup, slow,     Hold, fast,      Hold, fast,
                     3.1 (ns)         3.0 (ns)         3.1 (ns)         3.0 (ns)
===================  ===============  ===============  ===============  ===============
sample input         2.455            2.700            0.111            0.160
decoded output       3.300            3.307            0.173            0.231
through-bus in       3.798            3.289            0.078            0.241
through-bus out      3.732            3.813            0.154            0.229
scan                 4.006            3.831            0.097            0.163
===================  ===============  ===============  ===============  ===============

Notes on passing checks
-----------------------

Every check of the release run passed, and ten of them carry 25 notes. A
note says what a check left out or only estimated, so the pass covers less
than the check's name suggests. The notes are release 3.0's but for the
figures of the ``ir`` and ``rtl`` notes, survivor 107 in place of 106 (the
same fault in lane 0, drawn under another number), the line of survivor
97, and one new note on ``routing``. The table gives each note as sign-off
printed it (the survivors in short), what it leaves open for the delivered
block, and what else in the project covers that ground. The unit tests named for the
survivors were run on copies of the release commit's RTL (``make
unit-mutants`` in a copy of the release checkout), and all 15 copies
failed, as they must.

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
       of 1.988 ns (slow) and the hold slack of 0.064 ns (fast) rest on
       that scaling, and the hold margin is now half of release 3.0's.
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
       (buffer access outside a half, from the cycle of the reset).
   * - mutants
     - survivor 27: ``u_channel_estimator.magnitude_sum[17]`` stuck at 0
     - The bench's bursts have channel gains of 400 or less and never set
       bit 17 of the estimator's magnitude sum.
     - The symbol-path unit test fails on both copies with this fault
       (2,782 and 1,024 failed checks).
   * - mutants
     - survivor 97: ``state == ESTIMATE_START`` inverted in turbo
       control's ``datapath_enable`` (now line 325)
     - No output word of the bench changes. The fault can leave three tail
       words of the feedback bank unzeroed between two 16-APSK bursts. The
       new sequencer gate does not touch this path, since the tail-word
       counter is clocked by the datapath gate.
     - The turbo-control unit test fails on a copy with the mutant, in the
       first idle cycle and in its bank comparison.
   * - mutants
     - survivors 99 and 107: ``lane_enable`` stuck at 1 in lanes 1 and 0
     - The lane's clock gate stays open. The segment gates behind it keep
       their own enables, so this costs power and changes no output.
     - The detector unit test fails on a copy with either mutant, eight
       cycles after the lane's last symbol.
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
   * - routing
     - nets with a non-default rule were held to the LEF's spacing, not to
       that rule's
     - New in release 3.1. The 219 through-bus nets (each wire's three
       segments from the first-stage flop through its repeaters to the
       second stage) carry a rule of twice the layers' spacing. The rule
       is a power measure, not a process rule, and sign-off did not check
       that the router kept it.
     - The kit's main deck holds these nets to the process spacing, like
       every net. The repeaters' power at quarter load fell from 0.579 to
       0.480 mW (*Power plan of release 3.1*), which shows that the spacing
       took effect. The spacing itself was not measured.
   * - power
     - activity comes from a run without cell delays, so glitch power is
       left out
     - The full-load power of 23.30 mW leaves out glitch power, and so do
       the power ratios and the budget.
     - Nothing. The project's own power figures also come from zero-delay
       activity.
   * - power
     - activity is counted from 212925 to 792795 ns of the run's
       2.63906e+06
     - The figure covers the full-load window of the workload run (580 us)
       and nothing else.
     - ``make power-signoff`` runs the same power check on the quarter-load,
       idle and quiet windows and holds them to the budget, and ``make
       power`` repeats them with the layout tool's own analysis (*Own
       checks* above).
   * - ir
     - static, with ideal supplies: VDD over its 39 pin shapes on
       TopMetal1; VSS over its 38 pin shapes on TopMetal1
     - The drop of 0.074% (VDD) and 0.036% (VSS) is static, at full-load
       power, with every TopMetal1 stripe held at the supply. Dynamic drop
       and the drop on the chip's side are not included. The VDD drop is
       twice release 3.0's, at the west command-pipe stage (0.88 mV), and
       uses three quarters of the block's share. Why it doubled was not
       traced.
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
     - not a full proof: 215 of 29478 compare points rest on 20000 random
       cycles (``u_burst_detector.gen_lane[0].u_lane.term_u[10]`` and 214
       more)
     - The next states of 215 register bits were not proved equal to the
       RTL. They showed no difference in 20,000 random cycles.
     - Sign-off's ``equiv`` check proves the final netlist equal to the
       synthesized one, and every bench run passes on the final netlist
       (sign-off's ``gatesim``). ``make equiv-final`` proves the placed
       netlist equal to the RTL at the outputs and macro inputs and the
       final netlist equal to the placed one register by register (*Own
       checks* above).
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
     - A separate run with the extra rules on one core, on the same layout
       (the candidate run's GDS, whose DEF is the release run's), found 0
       markers in the maximal rule set and passed in 107 minutes (*The
       kit's extra DRC rules*). It is not part of ``make signoff``.
   * - drc
     - density was not checked
     - Metal density was not checked, and the block adds no metal fill.
     - Nothing.

The 215 points of the ``rtl`` note are ``term_u`` and ``term_v`` of the
three correlator lanes (bits 3 to 17 of each, 90 bits), the channel
estimator's products, weights and derotation phase and slope (70 bits) and
six registers of the soft demapper (55 bits). Release 3.0's run listed 212
points of the same registers. ``make equiv-final`` compares 339 register
data points of the reference besides the 117 outputs and 756 macro inputs,
without naming them, and no line of its logs names ``term_u``. The
``term_u`` bits are therefore not proved as points of their own against
the RTL. Their effect at the outputs and macro pins is proved on the
placed netlist, and the final netlist's registers are proved equal to the
placed netlist's one by one.

What changed on the way
-----------------------

The first whole run of the release design (commit 9c6711e, whole-15)
passed every sign-off check but ``rebuilt`` (the views were not yet
committed) and ``record``, whose only miss was the full-load power:

.. code-block:: text

   fail power_mw: 23.305, recorded as 25.207 (within 0.504)
   SIGNOFF FAIL brx (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

That is the lower power that the release aims at, so the same commit was
run again with ``signoff run --record`` (whole-16), which passed with
``record`` not compared and wrote the figures to ``runs/signoff.csv``.
Commit b5c8a5b committed them with the views.

The plan went through two reviews on the terms of the design review. The
first, of the power plan and its trial layouts, found seven faults
(findings 44 to 50). The two of high severity changed the design: the tree
without 16-drive buffers (trial F) missed the idle and quarter-load budgets
by sign-off's method, and the tree stage's SRAM lead scheme left routed
leads outside 0.4 to 0.5 ns. The ECO stage now holds the leads, and the
root gates at the clock trunk, the bus spacing and the lane and ring
scaling gates joined the plan. The second review, of the changed plan and
the layout of commit 9c6711e, found five more (findings 51 to 55), all
low. Their fixes are in the documents, the ECO stage's clock report
(``7_eco.clock.rpt``, the same layout DEF for DEF) and the integration
notes' list of moved Liberty arcs.

Each measure was first tried on a trial layout, built from synthesis to the
ECO stage and measured with the own power check. The wrapper gate and the
lower hold aims (trial A) took idle from 1.604 to 1.258 mW. The gates of
the sequencer, ring terms and hypotheses (trial E) and of the lane segments
and ring scaling (J1) brought full load down to 16.07 mW, and the bus
spacing (H) took 0.135 mW off quarter load. Root gates on the band's middle
line (B) or in groups by their loads (G) saved less than the root cluster
at the clock trunk (D, then K), which cut the always-on tree to 68 buffers
on 7.5 mm of wire. Trial K is the release design, and the release run's
own power check gives its figures again (16.13, 5.83 and 1.08 mW).
The trials and their costs are in *Power plan of release 3.1*.

Not run
-------

The kit's extra DRC rules are not part of the release runs; they ran
apart on one core on the same layout and found 0 markers in 107 minutes
(*The kit's extra DRC rules*). The ECO flow was not exercised on release 3.1's database,
and the spare cells were not used in a trial metal-only ECO. The ECO
stage's repair of a short SRAM lead ran once, in trial I, and the release
run used only the repair of long leads. The bin study ran on its 16 x 2
grid at offset 0, on the model, which is release 3.0's, and the netlist
four-state run covers 5,006 cycles of two cases, as in release 3.0. The
wiring ring (``net1306`` on Metal1) was not rerouted. The cause of the
doubled VDD drop was not traced beyond its place, the west command-pipe
stage. No check holds the through-bus nets to their rule of twice the
spacing.
