Release 2.0
===========

Release 2.0 is commit 0a0f653. It takes ECO 1 of release 1.1 into the RTL,
recovers area in the SISO decoder and the channel estimator with every
result bit-exact (*Area recovery for release 2.0*), adds spare cells for
metal-only ECOs, and is laid out again from its own synthesis on release
1.1's outline and frozen pins. The model and ``tests/cases/`` are those of
ECO 1, byte for byte.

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

``make ci`` in another clean checkout of the same commit, with an empty
``HOME``, gave ``7 passed, 0 failed`` in 4 minutes 52 seconds. Its
turbo-control unit test measured the a priori path as before the change
(9,566 table reads at five edges, 5,574 bank-0 reads at three, against the
limit of six), and the longest half at 1,085 cycles (K = 960).

This release closes two findings of release 1.1's review: the delivered
block's views now stand in ``views/``, which sign-off's rebuilt check holds
to the built ones, and the configuration that judges the delivered block
is the main one, run with the lock beside it and with ``--release``.

The layout is the same, DEF for DEF, as that of the working checkout's run
at commit 9e3abaf, whose sign-off run recorded the figures in
``runs/signoff.csv`` (whole-10 in the run table).

Own checks
----------

=========================================  =================================  =======================
Check                                      Release 2.0                        Release 1.1 (ECO 1)
=========================================  =================================  =======================
scan shift, 8 chains                       9,533 flops, pass                  10,914 flops, pass
four-state reset, RTL                      2 runs, pass                       2 runs, pass
four-state reset, final netlist            2 runs, pass                       2 runs, pass
gating share, through-bus on clock         99.80% (98.46% with the 128        99.82%, 146 of 146
                                           spare flops), 146 of 146
clock tree, widest fanout                  8                                  8
views and hand-off constraints             134 of 134                         134 of 134
LEF outline and pins against release 1.1   0 differences, 248 pins            not run
power ratios, own check                    38.3% / 9.3% / 8.7%                34.0% / 6.2% / 5.8%
power ratios, sign-off's method            37.3% / 9.1% / 8.6%                34.0% / 6.0% / 5.6%
bin study                                  pass, 6,000 bursts                 pass, 6,000 bursts
=========================================  =================================  =======================

The power ratios are quarter load, idle and idle without slots, against
the full-load cell power.

Figures
-------

==================================  ===================  ===================
Figure                              Release 2.0          Release 1.1 (ECO 1)
==================================  ===================  ===================
setup, func / shift, slow (ns)      1.978 / 17.324       0.322 / 18.027
hold, fast / slow (ns)              0.130 / 0.361        0.103 / 0.335
clock latency / skew (ns)           1.886 / 0.234        1.583 / 0.371
port skew (ns)                      0.129                0.256
logic cells / flops                 44,523 / 9,533       59,137 / 10,914
spare cells                         1,472 (20,554 um2)   none
standard-cell area (um2)            1,076,015            1,258,285
utilization                         50.0%                55.2%
power, full load, typical (mW)      25.19                36.95
static drop                         0.04%                0.03%
lines / branches covered            99.2% / 98.8%        99.2% / 98.8%
mutants caught                      28/30, 16/20         27/30, 17/20
burst cycles, full load             19,329               19,329
==================================  ===================  ===================

The worst setup path runs from the soft demapper's valid pipeline into one
of its axis registers. The detector's window choice, which ECO 1 had made
the worst path at +0.322 ns, is synthesized and placed with its cones now
and has more than 2 ns.

What changed on the way
-----------------------

The first layout of release 2.0 (commit 6ee62bc) passed every sign-off check
but ``record``, whose figures were still release 1.0's, and missed the
views check by up to 1 ps on two items with a driven clock. The tree
builder had put the clock root 490 um from the pin; the tree stage now moves
it to the pin (*Hand-off views*). The run at commit 9e3abaf then passed and
recorded the new figures. The spare cells first went in before
legalization, which moved the logic and swung an SRAM clock lead out of its
window through all eight passes of the tree stage, so they are placed last.
The floorplan check of CI held the frozen outline's utilization to 53%
within 1.5 points, which release 2.0 no longer reaches (47.0% at the
floorplan). The outline stays as the chip's floorplan holds it, so the
check now fails only a fuller outline than the 53% it was sized at, and the
utilization is recorded instead. With the sizing figure set to 45% in a copy of
the check it failed on this layout (``FAIL utilization of the frozen
outline 47.0% (sized at 45.0%)``). Its scan rule leaves the spare flops out
of the chain count; before that it failed on the first layout with spares
(``chains cover all 11042 scan flops (10914 stitched)``).

The stages' guards on the spare cells were tried on bad inputs in a copy:
the ECO stage on a finished database with one spare cell unlocked stopped
with ``eco: 1 spare cells moved or connected: spare_3_4_nand2_0`` (the
finish stage holds the same guard), and with the cell also moved a track it
stopped earlier, at extraction, on the cell's open tie net. The gating
check failed when given through-bus flops as spares. The placement stage's
list of accepted unclocked pins was seen to fail only before the spare
flops were on it. The tree stage's guard on their clock pins was not
reached on a bad input: the dont-touch mark refused the edit that tied a
spare flop's clock to ``clk_core``, and with the mark cleared the
changed tree stopped the stage earlier, at its SRAM clock window.

Not run
-------

The kit's extra DRC rules are not part of the release runs (sign-off
notes that a release of over 10,000 cells leaves them out). They ran apart
on one core on the same layout and found nothing: 0 markers in the maximal
rule set, in 134 minutes (*The kit's extra DRC rules*). The ECO flow was
not exercised on release 2.0's database, since no change is pending. The
lead of ``u_capture_bank1``'s clock reads 0.514 ns at the finish stage,
14 ps above the window that the tree stage aims at; sign-off's setup and
hold pass with it.
