ECO 1: the detector's window choice
===================================

The failing case
----------------

The bin study (*Detector bin choice at threshold*) ran the model with its
detector in the loop on 6,000 bursts and failed on release 1.0's design:

.. code-block:: text

   16-APSK K=960 0xAAAA 6.8 dB  rate midway    300      0   71   71 19.2-28.8   61 16.2-25.2  10/0     0.00098
   detector loses more than the nearest bin: 16-APSK K=960 0xAAAA 6.8 dB, rate midway
   BIN STUDY FAIL

Ten bursts were lost only with the detector's own choice and none only
with the nearest bin. In 104 of 3,600 16-APSK runs, and none of 2,400 QPSK
runs, the detector chose a timing offset 7 to 16 symbols late, mostly with
a distant frequency bin, and each such burst was lost. A late window holds
the end of the preamble and the first data symbols, and 16-APSK data
carries 2.7 times the pilot's mean energy. Without noise, or without the
data symbols, no late window won.

The fix and its test
--------------------

The detector now chooses the window with the largest score, the metric
less 16 times the window's sample magnitude sum, and applies the threshold
to the chosen window's metric (the detector unit's *Window choice and
ties* gives the rule and its derivation). The change is ``eco/eco1.patch``:
``rtl/burst_detector.v``, the model, the case generator, two expected-output
files whose noise-only slots change their reported window, and the
detector unit test.

The test that fails before and passes after is the detector unit test with
three bursts of the bin study on which the largest metric lies late:

.. code-block:: text

   release 1.0 RTL:  case 22: detect_offset is 29, expected 16 ... 24 passed, 4 failed
   patched RTL:      28 passed, 0 failed (3, 4 and 6 lanes)

The bin study itself passes on the patched model (full run, 6,000 bursts):
the failing cell goes from 10/0 pairs (p = 0.00098) to 4/0 (p = 0.062),
and no burst is found at a wrong offset. In the patched copy ``make bench``
passes 12 of 12 runs, ``make unit-tests``, ``make model-test`` and ``make
reset-x`` pass, and sign-off's design and bench checks pass.

A review of the change on the plan's terms found two faults, both fixed
without a design change (design review findings 19 and 20): the documents
still described the largest-metric choice, and the unit test's reset case
could not see window sums left over from an interrupted search.

Layout
------

``make eco-layout`` applied the patch to a copy of the project, synthesized
it there and edited the routed database of the release. The patched
synthesis has 42 registers whose logic changes and 98 new flops, and no new
clock gate.

.. code-block:: text

   eco_netlist: 42 sinks compute otherwise, 98 new, 0 removed, 0 outputs changed
   eco_netlist: 1056 cells to add, 248 to remove, 50 pins to reconnect
   eco: 98 new flops on 13 new clock leaves
   eco: placed, setup -2.629 ns (slow), hold 0.072 ns (fast) on estimates
   eco: routed, setup -1.010 ns (slow), hold 0.101 ns (fast)

The first runs missed setup by far. With each new cell placed once at the
mean of its placed neighbours the new cones lay stretched between the
lanes, and setup read -3.641 ns after repair. Letting the new cells relax
to the mean of their nets with the old cells held still gave -1.071 ns. The
worst path then ran through two carry chains in series (the score
subtract and its comparison), so the patch was changed to compare the
metric with best score + 16 S, which leaves one chain on the candidate
path. The new flops had been hung on the leaves of their neighbours, which
then drove 58 and 56 sinks against the kit's limit of 8 and made the
launch late; each group of up to eight new flops now gets a leaf buffer of
its own at the old leaves' depth. A general design repair also buffered
the SRAM outputs, whose zero capacitance limit the release breaks by
design, and a hold repair at a 0.1 ns margin added 366 buffers across the
block; the stage now repairs failing paths only.

===========================  ==========  ==========
Figure                       release     ECO 1
===========================  ==========  ==========
setup WNS, slow (ns)         1.978       0.213
hold WNS, fast (ns)          0.104       0.109
hold WNS, slow (ns)          0.348       0.337
area (um2)                   1,900,314   1,917,854
instances                    72,324      73,665
router markers               0           0
antenna violations           0           0
wiring faults                3           3
===========================  ==========  ==========

Sign-off
--------

``signoff/brx_eco1.toml`` ran whole in the patched copy, first without and
then with ``--record``, on the layout of commit 8fc59a8:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 248 changes
   PASS  equiv, rtl, gatesim, mutants, coverage, slack, drc, lvs, ...
   SIGNOFF PASS brx_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lock is not applicable in the copy, which has no lock beside it, and the
first run failed only ``record`` because ``runs/signoff.csv`` had no row for
the configuration yet; the ``--record`` run wrote them. The frozen check
counted 1,589 cells added (the new cones, 98 flops, 13 clock leaves and the
repair buffers of their paths), 248 removed (the old cones, 24 of them
repair buffers listed by name in the configuration), none moved or resized,
and 2,735 nets routed again. Ports, pins, pin order and the outline are
unchanged.

========================  ============  ============
Figure (sign-off)         release       ECO 1
========================  ============  ============
setup, func, slow (ns)    2.126         0.322
setup, shift, slow (ns)   18.183        18.027
hold, fast (ns)           0.103         0.103
hold, slow (ns)           0.361         0.335
clock latency, skew (ns)  1.577, 0.371  1.583, 0.371
port skew (ns)            0.261         0.256
logic cells               58,418        59,137
flops                     10,816        10,914
power, typical (mW)       36.33         36.95
static drop               0.03%         0.03%
lines, branches covered   99.2%, 98.8%  99.2%, 98.8%
mutants caught            28/30, 17/20  27/30, 17/20
========================  ============  ============

The sample input group lost 0.24 ns of setup (2.551 to 2.307 ns) and the
scan ports 0.70 ns (3.566 to 2.861 ns), since the new flops sit on the chain
ends in the detector, far from the scan outputs; every port group keeps
over 2.3 ns. The worst path of the block is now the detector's choice,
which met by 0.32 ns.

The mutant draw depends on the RTL, so the ECO's draw differs from the
release's. Its new survivor 31 (``~halved_imag[19]`` stuck at 1 in the
channel estimator's saturation, which the ECO does not touch) turns a
negative imaginary symbol that saturates into -1 instead of -256 (in units
of 1/32), and no test drove the estimator's output into negative
saturation. The symbol-path unit test now has a QPSK slot whose data
symbols are twelve times the pilots' amplitude, so that every data symbol
saturates in all four quadrants. A copy of the RTL with the mutant fails
it (196,093 passed, 538 failed), the RTL passes (196,631 passed), and the
copy is among ``make unit-mutants``, all of which fail. Two cases tried
first, a QPSK burst at a gain of 2,000 and one at a gain of 4 and -6 dB,
did not reach saturation and were not kept.

Not run
-------

The bin study ran on a 16 x 2 grid at offset 0 only. The ECO's own checks
and its power figures by sign-off's method come from ``make eco-checks``,
which the release run makes (*Release 1.1*).
