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
