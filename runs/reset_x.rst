Four-state run from reset
=========================

``make reset-x`` runs ``tests/reset_x_tb.sv`` in the simulator on the RTL, in
four states, with the kit's models of the clock gate, the bypass mux and the
SRAMs. Every register and every memory word starts unknown. ``rst_core_n``
falls 1 ns after the start and rises after four cycles. From the first
rising edge on, in reset too, the bench fails on any unknown value of
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and
``cmd_out_valid``, and on an unknown ``m_axis_tdata`` or ``m_axis_tid`` while
``m_axis_tvalid`` is high or an unknown ``cmd_out_data`` while
``cmd_out_valid`` is high. It drives the input words of a case from
``tests/cases/`` and compares every output word with the case's expected
list, so the run is known to have gone through whole bursts. The through-bus
carries random words throughout.

Result
------

Run on the RTL of commit 1cb4072.

=========  =========  ============  ==============  ======
Case       Cycles     Output words  Decoded bursts  Result
=========  =========  ============  ==============  ======
qpsk_max   41,578     90            3               pass
apsk_max   20,382     62            2               pass
=========  =========  ============  ==============  ======

qpsk_max holds three K = 922 pi/4-QPSK bursts and apsk_max two K = 960
16-APSK bursts, and every output word matched. No control output was unknown
in any cycle. A probe of the same run at 0.5 ns showed all five control
outputs unknown before the reset edge, so the bench does start from X.

Seen to fail
------------

In a copy of the RTL the reset of ``m_axis_tlast`` in ``decoded_output`` was
removed and the copy run with ``make reset-x RTL_FILES="<copy>/*.v"``. Both
cases failed from the first rising edge on, in reset too
(14,764 errors in qpsk_max and 10,347 in apsk_max):

.. code-block:: text

   ERROR at 5 ns, cycle 0: control output unknown: tready 0 tvalid 0 tlast x tuser 0 cmd_out_valid 0
   ERROR at 15 ns, cycle 1: control output unknown: tready 0 tvalid 0 tlast x tuser 0 cmd_out_valid 0
   XCHECK FAIL (10347 errors)

Not checked
-----------

The run covers the two cases only, with ``m_axis_tready`` always high. The
netlist is not run in four states here, because sign-off runs every bench run
on the netlists from random and all-ones starts.
