Release 3.1 at 8 ns
===================

Before planning the 125 MHz grade we timed release 3.1's routed database
at 8 ns. The run is ``flow/slack_picture.tcl`` (``make slack-picture
PICTURE_PERIOD_NS=8.0``, in the router's timer) on the final netlist of release 3.1's release run
(commit cfc7f8a), with the slow-corner parasitics that its views step
extracted, the functional constraints with ``CORE_PERIOD_NS=8.0``,
propagated clocks, 0.3 ns setup uncertainty and 5% derates. Only the period
differs from the sign-off of release 3.1. Each endpoint's worst path is
put in a kind by where it starts and ends: a port, an SRAM output (read),
an SRAM input, a clock gate's enable, or a register otherwise. Endpoints
within 0.5 ns of failing are counted too.

Endpoints
---------

.. table:: Release 3.1 at 8 ns, slow corner: failing / within 0.5 ns / worst slack (ns)

   ===================  ==================  ==================  ==================
   Unit                 Register            SRAM read           Port
   ===================  ==================  ==================  ==================
   burst detector       0 / 27 / 0.065      --                  --
   capture bank 0       --                  0 / 24 / 0.104      --
   capture bank 1       --                  0 / 24 / 0.089      --
   capture control      --                  --                  0 / 3 / 0.427
   channel estimator    1 / 29 / -0.099     --                  --
   extrinsic bank 0     --                  0 / 9 / 0.178       --
   extrinsic bank 1     --                  0 / 14 / 0.069      --
   feedback bank        --                  0 / 32 / 0.084      --
   permutation table    --                  0 / 10 / 0.094      --
   reset synchronizer   --                  --                  0 / 1 / 0.392
   SISO                 0 / 2 / 0.466       --                  --
   soft demapper        3 / 58 / -0.011     --                  --
   all                  4 / 116 / -0.099    0 / 113 / 0.069     0 / 4 / 0.392
   ===================  ==================  ==================  ==================

Four endpoints fail, with a TNS of -0.116 ns. No SRAM input and no clock
gate's enable comes within 0.5 ns, nor does any port group but the sample
input's valid into the capture counter. The reset's bounded wire to the
synchronizer (a 5 ns maximum delay) reads 0.392 ns here and 0.490 ns in
OpenSTA on the same files, since the two timers treat the exception's
ignored clock latency differently. Sign-off times it with OpenSTA.

The worst path runs from the estimator's ``rate`` into the derotation
phase's ``slope`` (``slope <= linear + rate * n``, a 16 x 11 product and a
25-bit sum). It has 49 cells and 7.3 ns of data delay, most of it a
ripple of ``a21oi`` cells at the end::

   u_channel_estimator.rate[5]$_DFF_P_/Q          2.586
   ... 47 cells of the product and the sum ...
   u_derotation_phase.slope[24]$_DFF_P_/D          9.368   required 9.270
   slack (VIOLATED)                                -0.099

The three failing demapper endpoints are the 16-APSK axis maxima
(``axis_zero``, a sum and a four-way maximum) from ``valid[2]``, at -0.011
to -0.001 ns. Both paths were synthesized and repaired against 10 ns, which
left them 1.9 to 2.0 ns of slack there and gave the tools no reason to do
better.

Loops and SRAM reads
--------------------

.. table:: The specification's two loops at 8 ns

   ==============================================  ==========  =========
   Path                                            Delay (ns)  Slack (ns)
   ==============================================  ==========  =========
   state metric, forward recursion                 4.374       2.414
   state metric, backward recursion                4.706       2.104
   state metric, training recursion                4.600       2.247
   a priori 1: trellis index to permutation table  2.102       4.925
   a priori 2: permutation read                    (macro)     0.094
   a priori 3: table word to extrinsic bank        0.496       6.478
   a priori 4: extrinsic read                      (macro)     0.069
   a priori 5: extrinsic word to branch metric     4.176       2.253
   ==============================================  ==========  =========

The delay is the data path from the launching register's clock pin. The
two read steps are the macro's clock-to-output, 7.54 ns at the slow corner
for the 1024x16 macro, and 0.11 to 0.12 ns of wire and buffer into the
wrapper's ``read_data`` register. So every SRAM read is bound by the macro
itself and lives on the SRAM clock's lead over the register clock. The
registers that take the reads keep 2.25 to 6.5 ns on their onward paths.

Worst path of each unit
-----------------------

==================  =========  ==========================================================
Unit                Slack      Path
==================  =========  ==========================================================
burst detector      0.065      lane 2 ``absolute_re`` to ``segment_magnitude``
capture banks       0.089      macro to ``read_data`` (bank 1)
capture control     0.427      ``s_axis_tvalid`` to ``capture_count``
channel estimator   -0.099     ``rate`` to the derotation phase's ``slope``
command pipe        1.792      ``cmd_in_data`` to ``west_data``
CRC check           1.597      ``loop_bank`` to ``exponent``
decoded output      1.285      ``m_axis_tready`` to ``m_axis_tdata``
extrinsic banks     0.069      macro to ``read_data`` (bank 1)
feedback bank       0.084      macro to ``read_data``
permutation table   0.094      macro to ``read_data``
sample input        0.655      ``store`` to ``end_snapshot1``
SISO                0.466      ``row`` to the branch buffer's ``forward_both``
soft demapper       -0.011     ``valid[2]`` to ``axis_zero``
turbo control       0.612      ``loop_bank`` to ``symbol_index``
==================  =========  ==========================================================

Reset pins are left out of this table, since every recovery path starts at
the reset synchronizer (2.4 ns or more here).

What follows
------------

No failing path is a loop or an SRAM path, and the two failing paths miss
by 1.3% and 0.1% of their delay. The plan (*Implementation*, section
*Closure at 125 MHz*) therefore synthesizes and repairs the same RTL at
8 ns and changes no RTL, and it gives the SRAM reads more room in the
flow. Hold does not depend on the period, so release 3.1's hold figures
stand for this layout (0.064 ns at the fast corner).

Not covered here: the fast and typical corners at 8 ns, and the shift mode,
which keeps its 40 ns period.
