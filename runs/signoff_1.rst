Sign-off run 1
==============

The first whole sign-off ran on the layout built from commit 91142c7 (three
lanes, the first routed flow), as ``signoff run signoff/brx.toml -j 12``,
with every check and the kit's extra DRC rules. It took 81 minutes, 56 of them
in the extra DRC rules, which run flat on one core each.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 229 s
   PASS  gatesim      18 of 18 items passed, 530 s
   PASS  power        3 of 3 items passed, 822 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  lvs          11 of 11 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 4832 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail bench_burst_cycles: 19109 (at most 17700)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brx: run once with --record, and commit it
   SIGNOFF FAIL brx (not signed off): 28 passed; failed: goals, record

Every check of the function, logic, timing, layout and deck groups passed.
The two failures are the throughput goal and the record of figures:

- The locked goal of 17,700 cycles a burst is the four-lane figure. The first
  synthesis set three lanes (``runs/first_synthesis.rst``), so the goal stays
  on the pending list with the measured 19,109 cycles. The pending file was
  written while this run was going, so the run did not yet count it.
- ``runs/signoff.csv`` did not exist. The next run records it.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +1.428 ns
   * - hold slack, fast corner
     - +0.080 ns
   * - clock latency, skew, port skew
     - 1.614 ns, 0.180 ns, 0.109 ns
   * - clock slew at the typical corner
     - 64 ps
   * - logic cells (synthesis, buffers and ties aside)
     - 57,429
   * - die
     - 2,366.4 x 1,489.3 um
   * - utilization
     - 54.6%
   * - static IR drop
     - 0.04% (0.47 mV)
   * - power at full load, typical corner
     - 41.0 mW, macros 3.5 mW
   * - lines and branches covered
     - 99.3%, 98.7%
   * - mutants caught (all, control)
     - 86.7%, 80.0%

The IR drop is fed over all 41 TopMetal1 stripes of each rail, as the block's
supply pins, so it leaves out the chip's own drop above them.

The own power check, run on the same layout after this run, put quarter load
at 40.2% of full load, over its 40% target. The input unit's settings were
then gated (commit dcba1bf), and the next run is on that layout.

Mutant survivors of this run, each of them listed in the verification plan
with what covers it or why nothing does: the detector's tie rule across
rounds (a test for it was added in commit 0241e71), one constant bit in a
lane's accumulator clear, the SISO's parity-zero compare, the reset of one
SISO control flop, and four enables that only save power (a lane's operand
isolation, two unit gates and an SRAM read register).
