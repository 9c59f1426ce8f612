Sign-off run 2
==============

The second whole sign-off ran on the layout of commit c26c6ec, the first
built from the frozen RTL, in which the input unit's settings and snapshots
sit behind their own clock gate. It ran with ``--record`` and without the
kit's extra DRC rules, which had passed in run 1, and took 26 minutes.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 266 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_1__f_clk_core/X 9 (at most 8)
   PASS  slack        42 of 42 items passed, 277 s
   PASS  drc          3 of 3 items passed, 1549 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_burst_cycles: 19109 (at most 17700) [open: ...]
   SIGNOFF FAIL brx (not signed off): 27 passed; failed: electrical; open: goals

Cause
-----

The clock-tree stage moves each SRAM's gate up its branch until the macro is
clocked 0.4 to 0.5 ns ahead of the registers. One move hung a gate on the
trunk buffer ``clkbuf_2_1__f_clk_core``, which then drove nine pins against
the kit's fanout limit of eight. The same fanout came out of run 1's tree
too, but there the move landed on a buffer with room. The flow's own
electrical report did not show it, since it reads fanout limits from the SDC
and the Liberty, and neither sets one for these cells; sign-off applies the
kit's eight.

Fix
---

After the SRAM gates have moved, the clock-tree stage splits every tree net
with more than eight loads: the excess of its loads other than macro gates
moves behind a new ``sg13g2_buf_8`` (commit 40992cf). On the rebuilt layout
one net was split, the widest clock net drives eight pins, and the SRAM
leads stay between 0.44 and 0.48 ns at the slow corner.

=========================  ===========  ===========
Figure                     Run 2        Rebuilt
=========================  ===========  ===========
widest clock-net fanout    9            8
setup WNS, flow (ns)       2.083        2.081
hold WNS, fast, flow (ns)  0.100        0.101
=========================  ===========  ===========

Every other check passed, including gatesim, power, IR drop, DRC and LVS.
The throughput goal is on the pending list, and was counted as open.
