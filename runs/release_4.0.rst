Release 4.0
===========

Release 4.0 is commit 51c4630. It keeps release 3.1's RTL, function and
cycle counts and release 3.0's frozen abstract (the outline and every pin
and supply stripe), and closes one layout at 8 ns that is signed off at two
grades: ``brx`` at 100 MHz under the specification's limits with release
3.1's power budget, and ``brx_125`` at 125 MHz under the same limits at
8.0 ns. The slack picture of release 3.1 at 8 ns, the plan and the trial
layouts are in *Release 3.1 at 8 ns*, *Implementation* (section *Closure
at 125 MHz*) and *Layout at 125 MHz*. The changes are:

- Synthesis, placement, the tree, routing and the ECO stage run at 8 ns.
- The registers that take the SRAM reads are clocked about 0.17 ns late,
  through one ``sg13g2_buf_2`` on each of their leaf nets (51 buffers).
- Scan stitching keeps those registers off the chains' ends, and the tree
  stage stops if one of them is still reached from a scan port.
- The ECO stage mends an SRAM clock lead that lies within 0.02 ns of the
  window's edges, and measures the leads again after each round, up to
  three.
- Every through-bus branch, not only the last one, gets the rule of twice
  the spacing, and ``make bus-spacing`` checks it on the final DEF.
- One SDC per mode takes the period from the configuration, and
  ``make signoff`` runs both configurations and each grade's own checks.

The release run
---------------

The commit was cloned into an empty checkout beside the lock, with
``build/`` a link to an empty folder, and ``make signoff THREADS=8`` was
run there. It built the layout from ``rtl/``, ran sign-off at both grades
with the lock compared and the locked testbench, then the own checks of
each grade, sign-off's power windows of each grade, the bin study and the
project's equivalence proof of the final netlist. With no patch in ``eco/``
the ECO steps did nothing:

.. code-block:: text

   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS brx_125: 31 passed; not applicable: frozen, levels, faults
   views check: 134 passed, 0 failed                      (brx)
   views check: 134 passed, 0 failed                      (brx_125)
   bus-spacing: 73 paths, 219 nets, all routed with bus_spacing (2x spacing on Metal2-Metal5)
   lef_compare: size 2250.72 x 1421.28, 246 signal pins (east 73, north 52, south 48, west 73), 248 pins with 323 shapes compared with the reference; 0 differences
   BIN STUDY PASS
   no ECO patch in eco/

``signoff run signoff/brx.toml --release --out build/signoff/release`` and
``signoff run signoff/brx_125.toml --release --out
build/signoff/release_125`` in the same checkout, after ``make signoff``,
one after the other:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS brx_125: 31 passed; not applicable: frozen, levels, faults

``make signoff`` took 81 minutes, most of it in the two sign-off runs and
the eight power windows, and each release run 14 minutes. ``make ci`` in
another clean checkout of the same commit, run through ``.ci/run`` with an
empty ``HOME`` and four threads, gave ``8 passed, 0 failed`` in 5 minutes
while the release run shared the machine. Its floorplan check read 52.7%
at the floorplan with the spare cells, its equivalence proof of the placed
netlist passed, and the early sign-off of each grade passed the four
checks that it runs on a placement (``SIGNOFF PARTIAL``, nothing failed).

An earlier release run of the same commit was cut off in its sign-off
stage when its machine was shut down, and this run started again on
another machine from an empty build folder. The candidate run's build
(commit 3a27e48, whole-19 and whole-20) did not survive either, so its DEF and netlist were not compared file for
file. Each of the 22 figures that ``runs/signoff.csv`` records for each
grade from those runs equals the release run's to the six digits that the
file keeps, wire length, cell area, setup and hold and full-load power
among them, and the ``record`` check passed at both grades. Every other
figure in this record that the candidate's records also give, from the
port slacks to the power windows, is the same.

Own checks
----------

=========================================  ==============================  ==============================  ==============================
Check                                      100 MHz (``brx``)               125 MHz (``brx_125``)           Release 3.1
=========================================  ==============================  ==============================  ==============================
floorplan (CI script)                      52.7% at the floorplan, all     one layout                      52.7%, all pass
                                           pass
scan shift, 8 chains                       9,533 flops, pass               9,533 flops, pass               9,533 flops, pass
four-state reset, RTL                      2 runs, pass                    2 runs, pass                    2 runs, pass
four-state reset, final netlist            2 runs, pass                    2 runs, pass                    2 runs, pass
gating share, through-bus on clock         99.98% (98.63% with the 128     the same                        99.98% (98.63%), 146 of 146
                                           spare flops), 146 of 146
clock tree, widest fanout                  8                               8                               8
views and hand-off constraints             134 of 134                      134 of 134                      134 of 134
LEF against the table and 3.0's LEF        0 differences                   0 differences                   0 differences
through-bus spacing                        73 paths, 219 nets              73 paths, 219 nets              not checked
power ratios, own check                    36.2% / 6.7% / 6.1%             36.2% / 6.7% / 6.0%             36.1% / 6.7% / 6.0%
power ratios, sign-off's method            35.7% / 7.1% / 6.4%             35.7% / 7.1% / 6.4%             35.6% / 7.1% / 6.4%
power budget, sign-off's method            pass, 20.06 / 7.17 / 1.42 mW    none                            pass
                                           and 35.7% / 7.1%
bin study                                  pass, 6,000 bursts              not run (model only)            pass, 6,000 bursts
equivalence, placed netlist to RTL         1,212 of 1,212 points, 15 s     one netlist                     1,212 of 1,212 points
equivalence, final to placed netlist       49,628 of 49,628 points, 2 s    one netlist                     49,628 of 49,628 points
=========================================  ==============================  ==============================  ==============================

The power ratios are quarter load, idle and idle without slots, against
the full-load cell power, with the workload at the grade's period. The
budget holds the 100 MHz grade to release 3.1's figures for cells (at most
21.82 mW at full load, 7.30 mW at quarter load and 1.48 mW in idle) and to
release 3.0's ratios (37.2% and 9.0%). The 125 MHz grade is held to the
specification's 40% and 15%. The own power check (the layout tool's
analysis) gave 16.266, 5.895 and 1.090 mW at 100 MHz and 20.330, 7.365 and
1.359 mW at 125 MHz. The bin study and the equivalence proof depend on no
period and run once.

Figures
-------

==================================  =====================  =====================  ===================
Figure                              100 MHz (``brx``)      125 MHz (``brx_125``)  Release 3.1
==================================  =====================  =====================  ===================
die (um2)                           3,198,903              one layout             3,198,903
utilization, floorplan / final      52.7% / 55.1%          one layout             52.7% / 55.0%
setup, func / shift, slow (ns)      2.102 / 18.485         0.102 / 18.485         1.988 / 17.275
hold, fast / slow (ns)              0.062 / 0.219          0.062 / 0.219          0.064 / 0.175
clock latency / skew (ns)           1.982 / 0.302          the same               1.926 / 0.316
port skew (ns)                      0.161                  the same               0.124
SRAM clock leads, routed (ns)       0.425 to 0.464         the same               0.415 to 0.482
logic cells / flops                 43,884 / 9,533         one netlist            43,789 / 9,533
repair / hold buffers               7,529 / 193            one netlist            7,191 / 260
read-clock buffers                  51                     one netlist            none
clock gates                         150                    150                    150
standard-cell area (um2)            1,058,035              one layout             1,057,055
wire (m)                            2.940                  one layout             2.894
power, full load, typical (mW)      23.45                  29.30                  23.30
cells, full / quarter / idle (mW)   20.06 / 7.17 / 1.42    25.08 / 8.96 / 1.78    19.92 / 7.10 / 1.41
static drop, VDD / VSS              0.036% / 0.040%        0.045% / 0.050%        0.074% / 0.036%
lines / branches covered            99.2% / 98.4%          99.2% / 98.4%          99.2% / 98.4%
mutants caught                      28/30, 16/20           28/30, 16/20           28/30, 16/20
burst cycles, full load             19,329                 19,329                 19,329
bursts a second, full load          5,173                  6,466                  5,173
wiring rings                        0                      0                      1
==================================  =====================  =====================  ===================

The power rows are sign-off's method at the typical corner, the first with
the SRAMs and the second for the cells alone. The worst setup path at both
grades is capture bank 1's read into its ``read_data[20]`` register; at
8 ns the macros' clock-to-output takes about 7.5 ns of the period, and the
read closes on the SRAM clock lead and the register's late clock. The
worst hold path is turbo control's ``feedback_data[0]`` into the feedback
bank's data input at the fast corner, as in release 3.1. In the 125 MHz
sign-off run's tables the worst endpoint that is not an SRAM read is the
soft demapper's ``axis_one[4]`` at +0.217 ns. The registers that failed at
8 ns on release 3.1 keep +0.238 ns (``axis_zero[11]``) and +0.275 ns
(``u_derotation_phase.slope[24]`` from the estimator's ``rate``).

The worst port slacks in functional mode (``flow/port_slacks.py`` on the
sign-off runs) are the figures at 10 ns less 2 ns at 8 ns, since the
budgets are the same in ns and the layout is one. Hold does not depend on
the period:

===================  ===============  ===============  ===============  ===============
Port group           Setup, slow,     Setup, slow,     Hold, fast       Setup / hold,
                     10 ns            8.0 ns                            3.1 (ns)
===================  ===============  ===============  ===============  ===============
sample input         2.602            0.602            0.101            2.455 / 0.111
decoded output       3.406            1.406            0.156            3.300 / 0.173
through-bus in       3.577            1.577            0.112            3.798 / 0.078
through-bus out      3.752            1.752            0.199            3.732 / 0.154
scan                 3.955            1.955            0.112            4.006 / 0.097
===================  ===============  ===============  ===============  ===============

The static drop is the full-load window's at each grade. The 125 MHz
figures are 25% higher, as is the power. Release 3.1's 0.074% on VDD came
from the solver's model of two Metal1 rails of the west command-pipe stage,
which the cells' pin tabs had cut into slices 5 nm wide (*VDD drop of
release 3.1*). The worst VDD node of release 4.0 lies at the same stage
(``u_command_pipe.west_data[19]``, 0.434 mV at 100 MHz) and close to
release 3.0's 0.427 mV.

Notes on passing checks
-----------------------

Every check of both release runs passed, and ten of them carry notes. They
are release 3.1's notes, with these differences. The ``rtl`` note names
212 compare points in place of 215 (the same registers, *Release 3.1*,
section *Notes on passing checks*), the ``ir`` note gives the figures
above, and ``routing`` keeps its note that the 219 through-bus nets were
held to the LEF's spacing, not to their rule of twice that. The project's
``make bus-spacing`` now holds every one of those nets to the rule in the
final DEF. It checks that the rule is on each net, that each net is routed
and that the rule's spacing is twice the technology LEF's, not the distance
of each wire to its neighbours. When it was written it failed on release
3.0's DEF, which has no rule. On copies of the release run's DEF it failed
again, each time with exit status 1:

.. code-block:: text

   rule taken off one net:   FAIL net without bus_spacing: net3233 (no rule)
   Metal3 spacing 400:       FAIL rule bus_spacing Metal3 spacing 400, twice the LEF's 0.21 um is 420
   DEF cut in half:          FAIL truncated.def: no complete NETS section

The ``power`` note of the 125 MHz grade counts activity from 170,340 to
634,236 ns of a run of 2,111,240 ns, the full-load window at 8 ns.

The mutant survivors are release 3.1's (25, 27, 97, 99, 107 and 108),
since the RTL is release 3.1's. ``make unit-mutants``, run in another clean
checkout of the release commit, built a copy of the RTL for each of its 15
listed faults, these survivors among them, and every copy failed its unit
test (``0 copies survived or did not run``).

Not run
-------

The kit's extra DRC rules are not part of the release runs. They ran apart
on one core, on a copy of the release run's GDS, and found 0 markers in
115 minutes (*The kit's extra DRC rules*, section *Release 4.0*).
The ECO flow was not exercised on release 4.0's database, and the spare
cells were not used in a trial metal-only ECO. The bin study ran on its
16 x 2 grid at offset 0, on the model, which is release 3.0's, and the
netlist four-state run covers 5,006 cycles of two cases, as before. The
bin study and the equivalence proof were run once, in the 100 MHz grade's
checks, since neither depends on the period.
