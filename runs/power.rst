Power at full load, quarter load and idle
=========================================

``make power`` takes the activity of the testbench's workload run on the
netlist and computes standard-cell power at the typical corner (1.2 V, 25 C)
for each window that the run marks. The workload first runs whole on the
netlist, in the simulator with the kit's cell models and no delays, and must
pass, since its ``FIGURE *_start_ns`` and ``*_end_ns`` lines give the window
boundaries. Each window then runs again with activity recorded from its start
to its end, as SAIF per net. ``checks/saif_pins.py`` copies each net's
record onto the cell pins that it connects, because the power analysis
matches SAIF entries to pins. The layout tool then reads the typical Liberty,
the layout and the functional constraints, one session per window, and
reports power by group. Standard-cell power is the total less the macros.

The check fails when the workload does not pass, when a window is missing from
the log, when a window run stops anywhere but at the window's end, when a
SAIF's duration differs from the window, when fewer than 99% of the pins get
activity of their own, when a group is missing from the report, or when a
ratio misses its target. The targets are the specification's: idle at most
15% and quarter load at most 40% of full-load standard-cell power. The quiet
window (no slots, through-bus static) is reported against full load with no
target.

Result
------

Run on the placed netlist and layout (``3_place.v`` and ``3_place.def``,
69,170 instances) of the flow through placement, on commit 1cb4072 with the
check's files added. Parasitics are estimated from the placement and the
clock is ideal, since this layout has no clock tree. The SRAM power comes from
the kit's typical macro Liberty.

==============  ======  =======  =====  =====
Power (mW)      Full    Quarter  Idle   Quiet
==============  ======  =======  =====  =====
sequential      14.798  5.863    2.092  2.053
combinational   5.819   2.184    0.049  0.007
clock           1.912   0.532    0.072  0.066
standard cells  22.529  8.578    2.212  2.125
macros          3.460   0.449    0.028  0.002
total           25.989  9.027    2.240  2.127
==============  ======  =======  =====  =====

================  =========  ======  ======
Ratio to full     Measured   Target  Result
================  =========  ======  ======
quarter load      38.1%      40%     met
idle              9.8%       15%     met
quiet             9.4%       none
================  =========  ======  ======

The placed layout has no clock tree, so these figures are low, as the
finished netlist below shows. The windows are 573.3 us (full), 764.4 us
(quarter), 382.2 us (idle) and 95.5 us (quiet), at a slot interval of 19,109
cycles. Every pin of every
window had activity from its own run (255,537 pins). The run takes about 9
minutes, nearly all of it in the four window runs, which go side by side on
one thread each.

In idle, the 936 flops on the bare clock take 2.047 mW of the 2.212 mW, about
2.2 uW each, which an instance report of the idle window shows. They are the
146 flops of the command pipe, which must stay ungated, and the 790 others of
the clock gating run, 771 of them in ``u_sample_input`` (about 1.7 mW).
Gating those is where idle power can still be saved.

Finished netlist
----------------

The same check was then run on the finished netlist and layout of the flow
(``final/brx.v`` and ``final/brx.def``, 71,074 instances, after the clock
tree, routing and the hold ECO), again with parasitics estimated from the
placement, because the only SPEF on hand had been extracted from an earlier
finish. The workload passes on this netlist too, with the same window
boundaries.

==============  ======  =======  =====  =====
Power (mW)      Full    Quarter  Idle   Quiet
==============  ======  =======  =====  =====
sequential      14.806  5.861    2.092  2.053
combinational   5.892   2.267    0.047  0.007
clock           7.096   3.057    1.709  1.686
standard cells  27.794  11.185   3.849  3.746
macros          3.460   0.448    0.028  0.002
total           31.254  11.633   3.877  3.748
==============  ======  =======  =====  =====

================  ======  =========  ======  ======
Ratio to full     Placed  Finished   Target  Result
================  ======  =========  ======  ======
quarter load      38.1%   40.2%      40%     missed
idle              9.8%    13.8%      15%     met
quiet             9.4%    13.5%      none
================  ======  =========  ======  ======

.. code-block:: text

   FIGURE quarter_ratio_pct 40.2
   FIGURE idle_ratio_pct 13.8
   power: quarter at 40.2% of full load, above 40%

The clock tree is the difference. Its buffers add 5.2 mW at full load and
2.5 mW at quarter load, but 1.6 mW even in idle, because the part of the tree
above the gates and under the ungated flops toggles in every cycle. A fixed
cost like that weighs more in the small windows, so both ratios rise. The
miss is 0.07 mW at quarter load. The largest lever is the 771 ungated flops
of ``u_sample_input``: gated, they would save about 1.7 mW of flop clock
power in every window plus their leaves of the tree, which puts quarter load
near 36% and idle near 8% by the same sums. This is for the input unit's
owner to decide, and the check is to be run again with extracted parasitics
once a SPEF of the same layout exists:

.. code-block:: text

   make power CHECK_NETLIST=build/brx/final/brx.v CHECK_DEF=build/brx/final/brx.def \
       CHECK_SPEF=build/brx/views/brx.spef

Frozen RTL, final layout
------------------------

The input unit's settings and snapshots were then put behind their own clock
gate (commit dcba1bf), since the 771 flops on the bare clock were most of
idle power. The check ran again on the final layout of commit be868f1, with
parasitics extracted from it by the views step (``brx.spef``).

==============  ======  =======  =====  =====
Power (mW)      Full    Quarter  Idle   Quiet
==============  ======  =======  =====  =====
standard cells  26.753  8.959    1.538  1.432
total           30.212  9.406    1.566  1.434
==============  ======  =======  =====  =====

================  =========  ======  ======
Ratio to full     Measured   Target  Result
================  =========  ======  ======
quarter load      33.5%      40%     met
idle              5.7%       15%     met
quiet             5.4%       none
================  =========  ======  ======

The gating share on the same layout is 99.82% (10,527 of 10,546 flops
outside the command pipe). Sign-off's own power check of the full-load
window reads 36.8 mW in total on a layout of the same RTL (run 2), against
30.2 mW here. The two annotate activity in their own ways; each ratio above
uses this check's figures throughout.

Four-block estimator, final layout
----------------------------------

After the estimator changed for the new burst format (RTL frozen again at
88b3331), ``make checks`` ran on the final layout of commit 4e42d15 with
parasitics extracted from it by the views step.

==============  ======  =======  =====  =====
Power (mW)      Full    Quarter  Idle   Quiet
==============  ======  =======  =====  =====
sequential      12.924  4.036    0.408  0.370
combinational   5.560   2.054    0.042  0.007
clock           8.443   3.110    1.331  1.304
standard cells  26.927  9.199    1.782  1.680
macros          3.383   0.439    0.028  0.002
total           30.310  9.638    1.809  1.682
==============  ======  =======  =====  =====

================  =========  =========  ======  ======
Ratio to full     be868f1    4e42d15    Target  Result
================  =========  =========  ======  ======
quarter load      33.5%      34.2%      40%     met
idle              5.7%       6.6%       15%     met
quiet             5.4%       6.2%       none
================  =========  =========  ======  ======

The windows are as before but at a slot interval of 19,329 cycles. Idle
rose by 0.24 mW. Clock power is 1.331 of the 1.782 mW in idle, but the
earlier run's figures by group were not kept, so the rise is not traced to
a cause. The gating share on the same layout is
99.82% (10,651 of 10,670 flops outside the command pipe). Sign-off run 5
reads 37.0 mW in total for the full-load window, against 30.3 mW here.

Seen to fail
------------

A first version of the script read all four windows in one session. Given a
quiet window whose SAIF named only the ports (the simulator's per-net file
in place of the per-pin one), it still passed with quiet equal to idle,
because every other pin kept the idle window's activity. The script now opens
a fresh session for each window, and the same bad input fails:

.. code-block:: text

   Annotated 246 pin activities.
   Error: power.tcl, 19 power: only 0.1% of the pins have activity in quiet

A window that the workload does not mark (``POWER_WINDOWS="full busy"``)
stops with ``power: no busy window in the workload log``, and the ratio step
given a 30% quarter-load target fails with
``power: quarter at 38.1% of full load, above 30%``.

Not checked
-----------

Glitches are not counted, since the netlist runs without delays. The
figures before the final layout rest on estimated parasitics. The SRAM
figures rest on the kit's typical macro model and are estimates too.
