Clock gating share
==================

``make clock-gating`` reads the layout and walks back from the clock pin of
every flop through buffers and inverters to the first cell that is neither.
A flop counts as gated when that cell is a clock gate (``is_clock_gate`` in
the library), whether the gate was instantiated in the RTL or inferred by
synthesis. The command pipe's flops (``u_command_pipe.*``) stay out of the
count, as the specification asks, and the SRAM macros are not flops. The
target is at least 90% gated. The flops that are not gated are listed with
their clock source in ``build/checks/gating/ungated.txt``.

Result
------

Run on the placed layout ``3_place.def`` (69,170 instances) of the flow
through placement, on commit 1cb4072 with the check's files added.

=========================  ======
Figure                     Value
=========================  ======
flops counted              10,546
behind a clock gate        9,756
command pipe, not counted  146
clock gates                55
gated share                92.5%
=========================  ======

Of the 790 flops on the bare clock, 771 are in ``u_sample_input``, 11 in
``u_turbo_control`` and 2 in ``u_reset_sync``, and six are the
``read_pending`` flops of the six SRAM wrappers. The SISO's
unit gate alone drives 6,828 flops with no inferred gate below it. The routed
and the finished layouts of the flow (``5_route.def``, ``final/brx.def``) give
the same counts, 92.51%.

Seen to fail
------------

In a copy of the layout the loads of ``u_siso_decoder.u_clock_gate.u_cell``
were moved to ``clk_core``, so that the SISO's 6,828 flops were no longer
gated. The check then failed:

.. code-block:: text

   FIGURE gating_share_pct 27.76
   Error: clock_gating.tcl, 85 clock gating: 27.76% of 10546 flops behind a gate, below 90%

Not checked
-----------

The share counts structure only. How often each gate is open is what the
power figures measure (see the power run).

Command pipe on the bare clock
------------------------------

The check used to leave out every flop named ``u_command_pipe.*`` without
looking at its clock, so a through-bus flop behind a gate would have gone
unseen. It now walks the clock of each excluded flop as well, and fails
unless the walk ends at the port ``clk_core`` through buffers and inverters
alone. The number excluded must be exactly 146, the 72 data bits and the
valid bit of the command pipe's two stages. The flops are also counted
apart from their clock pins (every ``is_sequential`` cell that is neither a
macro nor a clock gate), and that count must equal the flops counted plus
those excluded, so that no other flop drops out of the share.

Run on the finished layout of release 1.0 (commit 3ecc456,
``final/brx.def``), with the old and the new check.

=======================================  ======  ======
Figure                                   before  after
=======================================  ======  ======
flops counted                            10,670  10,670
behind a clock gate                      10,651  10,651
excluded                                 146     146
excluded, clocked from ``clk_core``      -       146
flops in the layout                      -       10,816
clock gates                              56      56
gated share                              99.82%  99.82%
=======================================  ======  ======

.. code-block:: text

   clock gating: 10651 flops, source gate
   clock gating: 19 flops, source port clk_core
   FIGURE gating_excluded 146
   FIGURE gating_excluded_on_port 146
   FIGURE gating_sequential 10816

The 19 counted flops on the bare clock are the ``read_pending`` flops of the
six SRAM wrappers, 11 in ``u_turbo_control`` and the two of
``u_reset_sync``.

Seen to fail
~~~~~~~~~~~~

In a copy of the DEF the clock pin of
``u_command_pipe.east_data[9]$_DFF_P_`` was moved from
``clknet_leaf_60_clk_core`` to ``clknet_leaf_3_u_decoded_output__0001_``,
a leaf below the output unit's clock gate. The copy was run with
``make clock-gating CHECK_DEF=<copy>/brx.def CHECK_SPEF=``:

.. code-block:: text

   clock gating: excluded flop not clocked from clk_core alone: u_command_pipe.east_data[9]$_DFF_P_ gate
   Error: clock_gating.tcl, 130 clock gating: 1 excluded flops not clocked from clk_core through buffers and inverters

The same pin left open in another copy failed alike, with the source
``unconnected``. With ``GATING_EXCLUDE='u_command_pipe.east*'`` on the
unchanged layout the count check failed:

.. code-block:: text

   Error: clock_gating.tcl, 130 clock gating: 73 flops match u_command_pipe.east*, 146 expected

In a third copy ``u_decoded_output.m_axis_tuser$_DFFE_PN0P_`` was made a
latch (``sg13g2_dlhrq_1`` on the same gated clock). A latch has no place
among the edge-triggered clock pins, so it dropped out of the share, and
the separate count caught it:

.. code-block:: text

   Error: clock_gating.tcl, 130 clock gating: 1 of 10816 flops neither counted nor excluded

Not checked
~~~~~~~~~~~

The excluded flops are still found by name, and the count of 146 is a
setting of the check, not read from the RTL. The bad copies were run with
parasitics estimated from the placement, since the SPEF no longer matched
them.
