Reset assertion through the synchronizer
========================================

Release 4.0 cleared its reset synchronizer, and through it every register,
as soon as ``rst_core_n`` fell. Nothing timed those clears against the
clock: the functional constraints bounded only the wire from the pin to
the synchronizer, and the timer leaves paths through clear arcs out. A fall
0.3 ns after the edge that writes permutation entry 6 moved the table's
address and data inside the macro's 0.85 ns hold, and the port flags fell
between edges. These runs decided the fix of commit 1ead918 (*Design
review*, findings 61 to 68). Layout runs are from synthesis on eight
threads, with the ECO stage's own figures at 8 ns (setup slow, hold fast).

Before
------

Release 4.0's commit, built again on this machine (base-40 in the run
table), gave the same layout figures as the release: +0.103 ns setup,
0.064 ns hold, 1,717,604 um2. The two new checks fail on it. ``make
reset-assert`` (RTL, release 4.0's files) ended with 25 errors::

   ERROR at 10595.300 ns, edge 1060: A_ADDR changed between the rising edges at 10595.000 and 10605.000 ns
   ERROR at 10595.300 ns, edge 1060: m_axis_tvalid changed between the rising edges at 10595.000 and 10605.000 ns
   ERROR at 10835.000 ns, edge 1084: table after the first reset: entry 7 holds 692, expected 107
   RESET_ASSERT FAIL

``make reset-paths GRADE=brx_125`` on that layout found 4,504 endpoints
that the raw pin reaches through clears, and 32 paths that move a port flag
or an SRAM enable while the internal reset is low. Timed from the
synchronizer's last stage with the clear arcs on, the flags that the reset
tree clears reached the ports late at 8 ns::

   s_axis_tready   required 5.14   arrival 6.50   slack -1.35 (VIOLATED)
   cmd_out_valid   required 4.64   arrival 5.23   slack -0.59 (VIOLATED)
   m_axis_tvalid   required 5.64   arrival 5.86   slack -0.21 (VIOLATED)

The reset tree (from repair, not from the clock tree builder) takes about
2 ns to its far sinks, and ``s_axis_tready`` then runs through five gates
from ``turbo_control.state``. A clear-driven change therefore cannot meet
the 125 MHz port budgets, whatever the pin's timing. The fix moves the
assertion behind a clock edge, and has the internal reset itself, on an
ordinary path that sign-off and repair time, gate what must not move late.

Trials
------

**rst-1.** ``reset_sync`` without clears, taking both edges of the pin,
and the port flags gated by the internal reset. Placement stopped at
check_setup, since the pin had no arrival for its 5 ns bound to the
synchronizer's data pin::

   Warning: There is 1 unconstrained endpoint.
     u_reset_sync.stage1$_DFF_P_/D

A zero input delay on the pin gives the bound its start.

**rst-2.** The tree stage stopped with extrinsic bank 1's SRAM clock
0.328 ns ahead of the registers, out of its 0.4 to 0.5 ns window, though
the lead passes had left it at 0.409 ns. The fanout split after those
passes had moved a buffer of that macro gate's branch behind a new
``sg13g2_buf_8``. The split now leaves every buffer between a macro gate
and the root on its net.

**rst-3.** The whole flow ran: +0.072 ns setup, 0.066 ns hold. ``make
reset-paths GRADE=brx_125`` failed: with the internal reset held low, 24
paths still reached the SRAMs' enables and clock-gate enables, and at the
finish stage a clear reached the feedback bank's clock-gate enable at
-0.260 ns, which could clip that SRAM's clock at the next edge.

**rst-4.** The internal reset gates each SRAM wrapper's request as well.
The ECO stage ended at +0.106 ns setup and 0.058 ns hold, SRAM leads 0.429
to 0.456 ns, 1,722,136 um2 (4,532 um2 more than release 4.0, the ten gates
and the repair of the paths they start). ``make reset-paths`` passed at
both grades and corners.

.. list-table:: Reset paths at 8 ns, slow corner (fast for hold)
   :header-rows: 1

   * - Figure
     - base-40 (release 4.0)
     - rst-3
     - rst-4
   * - Endpoints the raw pin reaches (beyond the synchronizer)
     - 4,504
     - 0
     - 0
   * - Paths that move a held pin in reset
     - 32
     - 24
     - 0
   * - SRAM pins after a clear, setup
     - 1.758 ns
     - 1.386 ns
     - 0.945 ns
   * - SRAM pins after a clear, hold (fast)
     - 0.858 ns
     - 0.801 ns
     - 0.733 ns
   * - Unit and row gate enables, setup (reported only)
     - -0.261 ns
     - -0.995 ns
     - -0.601 ns

At 10 ns the SRAM pins keep 2.945 ns of setup after a clear. The unit and
row gates' figures are only reported: those gates clock registers that the
same reset clears, or whose contents reset discards.

Not checked
-----------

The testbench's ``reset`` run fails on the new RTL with 18 errors, all at
E1 and E2, because its reference takes the internal reset as asserted with
the pin. Every other check of that run passes. Coverage and mutants cannot
run while it fails, so those items stand in ``signoff/pending`` with the
run. Leaving test mode in reset, a stopped clock in reset and pulses
shorter than a clock period were not simulated.
