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

Reconciliation with sign-off
----------------------------

Sign-off's power check and ``make power`` had read 37.0 and 30.3 mW for the
same full-load window, and the ratios rested on the lower one. We first
compared the two on the final layout on hand at commit 4c843f1, by group and
then instance by instance: sign-off's ``power/instances.tsv`` against the
instance table that the power script now writes for each window
(``build/checks/power/WINDOW.instances.tsv``, same columns).

=================  ========  =========  ==========
Full load (mW)     Sign-off  Own check  Difference
=================  ========  =========  ==========
sequential         19.651    12.931     +6.720
combinational      5.540     5.571      -0.031
clock              8.283     8.443      -0.160
macros             3.383     3.383      0.000
total              36.857    30.328     +6.529
=================  ========  =========  ==========

The whole difference is internal power of the 10,802 scan flops
(``sg13g2_sdfrbpq_1``, +6.708 mW). It is spread over every flop whose clock
runs: the largest single differences are 2.1 to 2.3 uW (the reset
synchronizer, ``u_turbo_control.state``, ``u_capture_control.read_address[0]``),
and the 32 flops whose clock is stopped through the window do not differ at
all. By unit, 4.1 mW of it lies in ``u_siso_decoder`` and 1.0 mW in
``u_burst_detector``. The SRAMs and clock gates agree to the microwatt, and
the clock buffers read 0.16 mW lower in sign-off.

The activity is nearly the same in both. Each annotates every pin (262,221
on this layout). Compared pin by pin on the layout of the next part, the
summed toggle rates agree to 0.05%. Our simulator runs in four states:
4,521 nets stay at X through the full-load window (4,191 of them in
``u_soft_demapper``) and 281 for part of it, where sign-off's two-state run
has values, so 80 pins (78 in ``u_turbo_control``) differ by more than ten
toggles. The two simulators also place the window marks one cycle apart
(212,925 ns in sign-off's run, 212,935 ns in ours), with windows of equal
length. None of this shows in the figures: with sign-off's own extraction
read in place of the views step's, the own check's switching power matches
sign-off's to 4 uW, and its total falls by 0.18 mW, which is the small
negative rest above. Clock tree, clock nets, SRAM pins, unannotated pins and
the corner are not the cause.

The cause is how the two power engines read the flop's Liberty. Its clock
pin has seven internal-power tables with a ``when`` condition and one
without, whose values repeat those of the states. The layout tool takes the
table without a condition as the default, weighted by what the conditions
leave uncovered. Sign-off's engine (OpenSTA, as in OpenROAD) adds it at full
weight on top of the conditional ones, so each clock edge at a flop counts
about 1.7 times. One flop alone, clock at 100 MHz, data and output held:

.. code-block:: text

   layout tool        POWER 2.182691e-06 0.0 7.177765e-10 2.183409e-06
   openroad and sta   POWER 4.340626e-06 0.0 7.177765e-10 4.341344e-06
   power:  CLK ((D*RESET_B)*!SCE)*Q  0.20  1.00  1.09e-14  2.18e-06 no pg_pin
   power:  CLK   0.20  1.00  1.08e-14  2.16e-06 no pg_pin

With data and output each at 50% the two read 2.19 and 3.28 uW. Across the
block the difference per flop is 7.4 fJ per clock transition (median),
the default table's 10.8 fJ times the share of states that the conditions
cover. By the Liberty reading of a default table, the own check's figure is
the physical one, and sign-off's is high by 6.7 mW at full load.

The own check cannot match sign-off without counting that table twice, and
the full-load figure that we hand off is sign-off's. ``make power-signoff``
therefore runs sign-off's power check once a window (from a copy of
``signoff/brx.toml`` under ``build/checks/power_signoff/`` that differs only
in ``from_ns`` and ``to_ns``) and takes the ratios from its figures. It fails
when a window's check does not pass, when fewer than 99% of the pins are
annotated, when a figure is missing from the report, or when the counted span
is not the window that the run printed. ``make power`` stays as the cross
check. It now also fails when its instance table does not add up to the
reported total within 0.1%, and when the nets spend more than 10% of the
window at X (6.26% now, nearly all of it registers that the workload never
writes), since time at X carries no toggles.

Hand-off figures
~~~~~~~~~~~~~~~~

The layout then changed (sign-off run 6, built at 5496f7c; the head,
5dfc776, adds only run records), and both checks ran again on it. The
comparison gives the same picture: +6.535 mW in all, +6.710 mW in the flops,
-0.184 mW elsewhere. With sign-off's extraction read in, the own check sits
6.715 mW below, of which 6.731 mW is flop internal power and the switching
power agrees exactly. Figures by sign-off's method at the typical corner
(1.2 V, 25 C) follow. The macro figures rest on the kit's typical SRAM model
and are estimates.

==============  ======  =======  =====  =====
Power (mW)      Full    Quarter  Idle   Quiet
==============  ======  =======  =====  =====
sequential      19.673  6.346    0.790  0.721
combinational   5.468   2.045    0.043  0.007
clock           7.805   2.843    1.188  1.163
standard cells  32.946  11.235   2.021  1.890
macros          3.383   0.439    0.028  0.002
total           36.330  11.674   2.049  1.892
==============  ======  =======  =====  =====

The full-load total equals sign-off run 6's recorded 36.33 mW. The own
check on the same layout reads 26.412, 9.017, 1.658 and 1.558 mW of
standard-cell power (29.795 mW in total at full load).

================  ============  ===========  ==========  ==========  ======
Ratio to full     Own check,    Sign-off,    Own check,  Sign-off,   Target
                  4c843f1       4c843f1      run 6       run 6
================  ============  ===========  ==========  ==========  ======
quarter load      34.2%         34.1%        34.1%       34.1%       40%
idle              6.6%          6.4%         6.3%        6.1%        15%
quiet             6.2%          6.0%         5.9%        5.7%        none
================  ============  ===========  ==========  ==========  ======

Both targets are met by both methods. The double-counted clock energy is
small where few flops are clocked, so sign-off's method gives slightly lower
ratios. Each sign-off window takes about six minutes, mostly the workload
run and the extraction, and the four run one after another.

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

The sign-off reading was given bad inputs too. ``make power-signoff
POWER_WINDOWS=busy`` stops at sign-off's own check:

.. code-block:: text

   ERROR power        0 of 1 items passed, 285 s
           error run: power.from_ns must be a time within the run's 2639055 ns, or the name of a FIGURE that the run prints

Copies of the full-load report with the macro figure removed, with 97% of the
pins annotated, with another window's length, with a failed power check, and
with the run's printed window moved by one cycle each stop the ratio step,
for example with ``power: no macro_power_mw in sign-off's report for full``
and ``power: sign-off counted 212925 to 792795 ns (579870.0 ns), but the full
window is 212935 to 792795 ns``. A window with no report stops it with
``power: no sign-off report for idle``. The per-net activity of the full-load
window with every net of ``u_siso_decoder`` set to X stops the pin step with
``saif_pins: X for 43.99% of the nets' time, above 10.0%``. The instance
total of the power script was not seen to fail, since no bad input for it was
found short of editing the script.

Release 2.0
-----------

Release 2.0's layout (run of commit 9e3abaf) reads, by sign-off's method
and by the own check (cells only, typical corner):

==============  ==============  ==============  ==============
Window          sign-off (mW)   own check (mW)  1.1, sign-off
==============  ==============  ==============  ==============
full load       21.810          17.573          33.564        
quarter load    8.143 (37.3%)   6.730 (38.3%)   11.408 (34.0%)
idle            1.995 (9.1%)    1.632 (9.3%)    2.025 (6.0%)
idle, no slots  1.865 (8.6%)    1.532 (8.7%)    1.893 (5.6%)
==============  ==============  ==============  ==============

Every window costs less, but both ratios rose. The row gates stop the
SISO's 4,640 buffer flops in 31 of every 32 cycles of a half, and the
decoder runs for most of the full-load window and a quarter of the
quarter-load one, so most of the saving falls at full load. The idle floor
(clock tree, unit gates, through-bus) hardly moved. The quarter-load ratio
keeps 2.7 points to its limit by sign-off's method and 1.7 by the own one.

Release 3.0
-----------

Release 3.0 is release 2.0's netlist on the smaller outline (run of commit
5b978e1, the layout of the release). By sign-off's method and by the own
check (cells only, typical corner):

==============  ==============  ==============  ==============
Window          sign-off (mW)   own check (mW)  2.0, sign-off
==============  ==============  ==============  ==============
full load       21.823          17.582          21.810
quarter load    8.114 (37.2%)   6.697 (38.1%)   8.143 (37.3%)
idle            1.968 (9.0%)    1.604 (9.1%)    1.995 (9.1%)
idle, no slots  1.841 (8.4%)    1.507 (8.6%)    1.865 (8.6%)
==============  ==============  ==============  ==============

Every figure stays within 2% of release 2.0's, since only the wires, the
clock tree and the repair buffers changed. The idle floor fell by 27 uW
(1.4%). The quarter-load
ratio keeps 2.8 points to its limit by sign-off's method and 1.9 by the
own one.

Release 3.1
-----------

Release 3.1 lowers idle and quarter-load power on release 3.0's abstract;
the breakdown, the measures and the trials are in *Power plan of release 3.1*. By
sign-off's method and by the own check (release run of commit cfc7f8a,
cells only, typical corner), against the release's budget:

==============  ==============  ==============  ==============  ==============
Window          sign-off (mW)   own check (mW)  budget          3.0, sign-off
==============  ==============  ==============  ==============  ==============
full load       19.921          16.128          21.82           21.823
quarter load    7.096 (35.6%)   5.825 (36.1%)   7.30, 37.2%     8.114 (37.2%)
idle            1.413 (7.1%)    1.078 (6.7%)    1.48, 9.0%      1.968 (9.0%)
idle, no slots  1.272 (6.4%)    0.967 (6.0%)                    1.841 (8.4%)
==============  ==============  ==============  ==============  ==============

``make power-signoff`` holds the windows to the budget and failed on
release 3.0's figures. The quarter-load ratio now keeps 4.4 points to its
limit by sign-off's method.

Not checked
-----------

Glitches are not counted by either check, since both run the netlist
without delays. The figures before the final layout rest on estimated
parasitics. The SRAM figures rest on the kit's typical macro model and are
estimates too. Which reading of the flop's default energy table the
hand-off should carry is a choice that these runs do not settle; the
engines were compared on single flops and by instance, not against a
transistor-level simulation. The nets that our simulator holds at X were
counted but not traced to their registers one by one.
