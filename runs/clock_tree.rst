Utilization and the clock tree at the port registers
====================================================

``make clock-tree`` reads the layout with the functional constraints at the
slow corner, with propagated clocks, and reports the utilization and the
clock arrival at the registers of each interface. A port register is a flop
that an input port reaches through logic, or one that reaches an output port.
Latency is the late clock arrival at the flop's clock pin, with the 5% derate.
The offset is the interface's mean latency less the mean over all flops,
because the port delays of the constraints count from that mean. Skew is the
spread of latency within the interface. The script has no limits of its own:
it fails only when it cannot run, when an interface has no registers, or when
there is no clock tree, which it takes to be the case when one net drives more
than 64 register clock pins.

Result
------

The routed layout does not exist yet. The script was run on the clock tree
stage of the flow (``4_cts.def``, 70,434 instances, parasitics estimated from
the placement), which was built from an earlier placement than the one the
other checks used.

==========  =========  ============  ===========  =========
Interface   Registers  Latency (ns)  Offset (ns)  Skew (ns)
==========  =========  ============  ===========  =========
s_axis in   71         2.425         0.099        0.052
s_axis out  13         2.425         0.099        0.014
m_axis out  43         2.416         0.090        0.019
m_axis in   38         2.416         0.090        0.013
cmd in      73         2.673         0.347        0.353
cmd out     73         2.400         0.074        0.006
==========  =========  ============  ===========  =========

Over all flops the latency runs from 1.934 ns to 2.826 ns, with a mean of
2.326 ns, and the widest clock net drives 8 register clock pins. The
utilization is 54.6% (cells and macros over the core) and 43.9% for the
standard cells over the core area left by the macros.

The first stage of the command pipe stands out. Its clock arrives 0.35 ns
after the mean, with 0.35 ns of spread among its own flops, while the second
stage at the east edge is within 0.08 ns of the mean. This is a figure for
the clock tree work, not a diagnosis.

Seen to fail
------------

On the placed layout ``3_place.def``, which has no clock tree, the script
stops with

.. code-block:: text

   Error: clock_tree.tcl, 42 clock tree: none built, u_siso_decoder._2581_ drives 6828 register clock pins

Not checked
-----------

Only the slow corner is reported. Sign-off judges the port budgets and skew
at both corners with extracted parasitics, so these figures are for the
layout work and the documents, not a verdict.
