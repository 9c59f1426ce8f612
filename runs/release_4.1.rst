Release 4.1
===========

Release 4.1 is commit 0169738. It is release 4.0 with the reset fix of
commit 1ead918 (*Reset assertion through the synchronizer*): both edges of
``rst_core_n`` pass the two-flop synchronizer, so no register clear falls
between clock edges, and the internal reset gates the port flags and each
SRAM's request. The outline, every pin and stripe, the grades, the port
budgets, the function and the cycle counts stay. The changes are:

- ``reset_sync``: two flops without a clear, taking the pin on both edges.
- ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``cmd_out_valid``
  and each SRAM wrapper's request (macro enable and clock-gate enable) are
  gated by the internal reset, as ``s_axis_tready`` was.
- The reset pin's 5 ns bound starts from a zero input delay, and the
  crossing is a synchronizer.
- The tree stage drops the shift-mode delay cell of the old synchronizer,
  and its fanout split leaves every buffer of a macro gate's branch alone.
- New own checks ``make reset-assert`` (also in CI) and ``make
  reset-paths``; the four-state runs judge from the first edge after the
  internal reset is asserted.
- The block testbench follows the interface's reset timing (commit
  0169738): its reference of the internal reset is two flops that take the
  pin on every edge, without a clear, ``cmd_out_valid`` is expected low
  while the internal reset is asserted, the output words that move at E1
  and E2 are checked against the segment before the reset, and no input
  word is offered between the fall of the pin and the assertion of the
  internal reset.

The release run
---------------

Commit 0169738 was cloned into an empty checkout beside the lock, with
``build/`` a link to an empty folder, and ``make signoff THREADS=8`` was
run there. It took 117 minutes, with other runs beside it, and ended with
exit status 0. With no patch in ``eco/`` the ECO steps did nothing:

.. code-block:: text

   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS brx_125: 31 passed; not applicable: frozen, levels, faults
   RESET_ASSERT PASS                                      (brx and brx_125)
   reset paths: pass                                      (both corners, brx and brx_125)
   views check: 134 passed, 0 failed                      (brx and brx_125)
   bus-spacing: 73 paths, 219 nets, all routed with bus_spacing (2x spacing on Metal2-Metal5)
   lef_compare: ... 248 pins with 323 shapes compared with the reference; 0 differences
   SCAN PASS
   BIN STUDY PASS
   build/brx/equiv_final/final/report.json: EQUIVALENT (exit 0), 49628 of 49628 compare points, 2.1 s
   no ECO patch in eco/

The checks that the first run left open passed at both grades:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
           pass lines: 99.236 % (at least 90), 1558 of 1570 covered
           pass branches: 98.354 % (at least 90), 777 of 790 covered
   PASS  mutants      2 of 2 items passed
           pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   PASS  gatesim      24 of 24 items passed

The mutant survivors are release 4.0's (25, 27, 97, 99, 107 and 108), and
``make unit-mutants`` on the same RTL killed all 15 copies. The ``record``
check passed 24 of 24 figures against ``runs/signoff.csv``, and
``rebuilt`` found the committed views equal to the built ones. The layout
equals that of the first run: every figure below, the port slacks and the
power windows came out the same, and the layout picture is the same file.

``signoff run signoff/brx.toml --release`` and the same run of
``signoff/brx_125.toml`` then ran one after the other on that build, each
with its own output folder:

.. code-block:: text

   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS brx_125: 31 passed; not applicable: frozen, levels, faults

Their ``drc`` checks note that the kit's extra rules were not run in a
release of over 10,000 cells (see *Not run*). ``make ci`` in another clean
checkout of the same commit, run through ``.ci/run`` with an empty
``HOME`` and four threads, gave ``9 passed, 0 failed`` in 9 minutes.

The first run
-------------

The first release run was of commit b3af36e, with the testbench's earlier
reference. It gave SIGNOFF OPEN at both grades (27 passed), with open
items only in the rows of ``signoff/pending`` that the bench's ``reset``
run caused:

.. code-block:: text

   OPEN  bench        14 of 15 items passed
           fail run/test=reset: BENCH FAIL (18 errors), after: ERROR at 65365 ns, cycle 6536: cmd_out_valid 1, expected 0
   OPEN  coverage     1 of 2 items passed
           error run: run test=reset of brx_tb does not pass: BENCH FAIL (18 errors)
   OPEN  mutants      0 of 1 items passed
           error run: with no mutant on, run test=reset of brx_tb does not pass on the RTL as Yosys reads it
   OPEN  gatesim      22 of 24 items passed
           fail synth/test=reset: fails from seed1, seed2, seed3, ones: ... s_axis_tready high in reset
           fail final/test=reset: fails from seed1, seed2, seed3, ones: ... s_axis_tready high in reset

That reference took the internal reset as asserted with ``rst_core_n``,
two edges before the block, so at E1 and E2 of each reset it expected
``s_axis_tready`` and ``cmd_out_valid`` low while the block still worked
normally (12 "s_axis_tready high in reset" and 6 "cmd_out_valid 1,
expected 0"). Every other check of that run passed. The testbench of
commit 0169738 passes on release 4.1's RTL (``make bench``: 12 of 12,
``make bench-fill`` passes). Its ``reset`` run on release 4.0's RTL (commit
51c4630 with the new testbench) fails with 7 errors, all of them
"cmd_out_valid 0, expected 1" at E1 and E2, where release 4.1's
through-bus still runs.

The candidate run of commit 1ead918 (whole-21) built the same DEF, byte
for byte, as the first run and as the working build, and failed only the
``rebuilt`` check (views not yet committed) and the ``record`` check
(excepted endpoints 4, recorded as 6). Its ``--record`` runs at both
grades then gave SIGNOFF OPEN on the same rows, and commit b3af36e added
those views and figures.

Figures
-------

==================================  =====================  =====================  ===================
Figure                              100 MHz (``brx``)      125 MHz (``brx_125``)  Release 4.0
==================================  =====================  =====================  ===================
setup, func / shift, slow (ns)      2.102 / 16.587         0.102 / 16.587         2.102 / 18.485
hold, fast / slow (ns)              0.064 / 0.174          0.064 / 0.174          0.062 / 0.219
SRAM clock leads, routed (ns)       0.429 to 0.456         the same               0.425 to 0.464
logic cells / flops                 43,993 / 9,533         one netlist            43,884 / 9,533
standard-cell area (um2)            1,062,567              one layout             1,058,035
wire (m)                            2.927                  one layout             2.940
power, full load, typical (mW)      23.57                  29.46                  23.45
cells, full / quarter / idle (mW)   20.19 / 7.28 / 1.47    25.23 / 9.09 / 1.84    20.06 / 7.17 / 1.42
power ratios, sign-off's method     36.0% / 7.3% / 6.6%    36.0% / 7.3% / 6.6%    35.7% / 7.1% / 6.4%
power ratios, own check             36.6% / 6.9% / 6.3%    36.6% / 6.9% / 6.2%    36.2% / 6.7% / 6.1%
static drop, VDD / VSS              0.035% / 0.032%        0.044% / 0.039%        0.036% / 0.040%
gating share                        99.98% (98.63%)        the same               99.98% (98.63%)
burst cycles, full load             19,329                 19,329                 19,329
equivalence, placed / final         1,212 / 49,628 points  one netlist            1,212 / 49,628
lines / branches covered            99.2% / 98.4%          99.2% / 98.4%          99.2% / 98.4%
mutants caught                      28/30, 16/20           28/30, 16/20           28/30, 16/20
==================================  =====================  =====================  ===================

The power ratios are quarter load, idle and idle without slots against the
full-load cell power. The 100 MHz grade keeps release 3.1's budget (21.82,
7.30 and 1.48 mW, 37.2% and 9.0%), now by 1.63, 0.023 and 0.007 mW.
``make power-breakdown`` on the first run and on release 4.0's layout built
again (base-40, whose windows gave release 4.0's 23.446, 7.607 and
1.452 mW exactly) splits the rise by kind of instance, sign-off's method:

===============================  ==============  ==============  ==============
Kind                             full load       quarter load    idle
===============================  ==============  ==============  ==============
always-on clock tree (67)        +0.042          +0.042          +0.042
hold buffers (194 to 269)        +0.125          +0.127          +0.001
repair buffers (7,925 to 8,142)  +0.142          +0.100          +0.002
port buffers (244)               -0.089          -0.089          0
bare flops (148)                 -0.060          -0.061          +0.001
the rest                         -0.037          -0.011          +0.002
total (mW)                       +0.123          +0.108          +0.048
===============================  ==============  ==============  ==============

The idle rise is the tree that never stops, which the tree builder sized
differently on this placement. Under load the new hold buffers sit mostly
on the through-bus (63 in the command pipe, 0.070 mW at quarter load) and
at the ports, where the through-bus traffic toggles them in every cycle.
The internal reset is static in every window, and the ten gates that it
drives count under the rest. The worst setup path at 8 ns is still capture bank 1's read
into ``read_data[20]``. The worst hold path is ``rst_core_n`` into the
synchronizer's first flop in shift mode, where the pin is an ordinary input
(0.064 ns, fast), and in functional mode extrinsic bank 1's data input
(0.076 ns, fast).

===================  ===============  ===============  ===============  ===============
Port group           Setup, slow,     Setup, slow,     Hold, fast       Setup / hold,
                     10 ns            8.0 ns                            4.0 (ns)
===================  ===============  ===============  ===============  ===============
sample input         2.434            0.434            0.122            2.602 / 0.101
decoded output       2.454            0.454            0.230            3.406 / 0.156
through-bus in       3.348            1.348            0.137            3.577 / 0.112
through-bus out      2.318            0.318            0.195            3.752 / 0.199
scan                 3.748            1.748            0.078            3.955 / 0.112
===================  ===============  ===============  ===============  ===============

The decoded output and through-bus out lost about 1 ns and 1.4 ns of
setup: their worst paths are now the internal reset's paths to the gated
flags, from the synchronizer through the reset tree.

``make reset-paths`` at each grade, final layout, clear arcs on:

==============================================  ===============  ===============
Figure                                          10 ns            8.0 ns
==============================================  ===============  ===============
raw pin's endpoints beyond the synchronizer     0                0
SRAM pins after a clear, setup (slow)           2.945 ns         0.945 ns
SRAM pins after a clear, hold (fast)            0.733 ns         0.733 ns
paths that move a held pin in reset             0                0
unit and row gates, setup (reported only)       1.399 ns         -0.601 ns
==============================================  ===============  ===============

Notes on passing checks
-----------------------

The notes are release 4.0's, with these differences. The ``rtl`` note
names 332 compare points in place of 212 (211 in the first run and in
the ``--release`` run of ``brx``, on the same netlist), the ``ir`` and
``power`` notes
give this run's figures, and ``crossings`` adds that an input that the SDC
times against a clock is taken as synchronous unless a crossing names it;
the reset pin is named. ``routing`` keeps its note that the 219 through-bus
nets were held to the LEF's spacing, and ``make bus-spacing`` holds them to
their rule.

Not run
-------

The kit's extra DRC rules are not part of the release runs. They ran apart
on one core, on the first run's GDS, and found 0 markers in 99 minutes
(*The kit's extra DRC rules*, section *Release 4.1*). The ECO flow was not exercised on release 4.1's database. The
bin study ran on its 16 x 2 grid at offset 0 and passed, and the netlist
four-state run covers the first cycles of two cases, as before.
