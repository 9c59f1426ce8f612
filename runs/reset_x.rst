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

Netlist run
-----------

``make reset-x-netlist`` runs ``tests/reset_x_netlist_tb.sv`` on the
finished netlist (``CHECK_NETLIST``, by default ``final/brx.v``) in four
states, with the kit's cell and SRAM models at zero delay, as the scan check
does. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0. Every flop,
clock-gate latch and memory word starts unknown, and the reset is the same
as in the RTL run. The netlist's flops change a few delta steps after the
bench's clock edge, behind the clock tree, so the bench reads the ports on
the falling edge. From the first falling edge on, in reset too, it fails on
the same unknown values as the RTL bench. ``m_axis_tuser`` counts as a
control output because it marks the status word. The bench drives the
case's input words, random through-bus words, and ``m_axis_tready`` high in
three cycles of four. It compares every output word with the case's list,
and it also fails when ``s_axis_tready``, ``m_axis_tvalid`` or
``cmd_out_valid`` never rises.

Each case runs for 5,000 cycles after the internal reset ends. In that time
``config`` decodes its first burst (eight data words and a status word, CRC
passed after one iteration), and ``errors`` sends the status words of its
first malformed packets and short slots. The whole target takes about
3 seconds.

Run on the netlist of release 1.0 (commit 3ecc456) with the new bench.

===================================  ======  ======
Figure                               config  errors
===================================  ======  ======
falling edges checked                5,006   5,006
input words accepted                 1,093   1,403
output words, all matched            9       31
through-bus words out                2,522   2,522
edges with ``m_axis_tdata`` unknown  2,842   294
edges with ``m_axis_tid`` unknown    2,808   294
edges with ``cmd_out_data`` unknown  1       1
result                               pass    pass
===================================  ======  ======

A first version of the bench also read the ports at time 0 and reported
all five control outputs unknown there, so the netlist does start from X:

.. code-block:: text

   ERROR at 0 ns, cycle 0: control output unknown: tready x tvalid x tlast x tuser x cmd_out_valid x

The data outputs below have no reset and may stay unknown until first
written. The bench checks each of them only while its valid is high, and
counts the edges at which it was unknown.

====================  ==========================================================
Output                Why it may be unknown
====================  ==========================================================
``m_axis_tdata``      register without reset, loaded when a slot's output starts
                      and from the decision bank
``m_axis_tid``        register without reset, loaded when a slot's output starts
``cmd_out_data``      the command pipe's data stages have no reset, only the
                      valid bits do
``scan_out``          the last flop of each chain, which in functional mode may
                      be a data flop without reset (not checked at all)
====================  ==========================================================

Seen to fail
~~~~~~~~~~~~

In a copy of the netlist, ``RESET_B`` of
``u_decoded_output.m_axis_tvalid$_DFFE_PN0P_`` was tied to ``1'b1``. The
flop holds its value until a slot's output starts, so the unknown stays.
Both cases failed, with 2,808 errors in ``config`` and 294 in ``errors``,
which are the edges up to the first output word:

.. code-block:: text

   make reset-x-netlist CHECK_NETLIST=<copy>/brx.v
   ERROR at 10 ns, cycle 1: control output unknown: tready 0 tvalid x tlast 0 tuser 0 cmd_out_valid 0
   ERROR at 70 ns, cycle 7: control output unknown: tready 1 tvalid x tlast 0 tuser 0 cmd_out_valid 0
   XCHECK FAIL (2808 errors)
   reset-x-netlist: config failed

In a second copy, ``D`` of ``u_decoded_output.m_axis_tdata[0]$_DFFE_PP_``
was tied to ``1'bx``. The check on data while valid is high failed at the
first output word (23 errors in ``config``, 76 in ``errors``):

.. code-block:: text

   ERROR at 28430 ns, cycle 2843: output word unknown: tdata d9a37cfX tid 28

Not checked in the netlist run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run covers 5,000 cycles of two cases, one decoded burst and no
16-APSK burst. Long output backpressure, a reset in mid-traffic and the
reset in test mode are not run. The run is at zero delay, so it says
nothing about timing. ``scan_out`` is not checked.
