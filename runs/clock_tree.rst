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

The script was run on two stages of the flow: the clock tree stage
(``4_cts.def``, 70,434 instances) and the routed stage (``5_route.def``,
71,053 instances). Both were read without extracted parasitics, so wires are
estimated from the placement. The clock tree stage was built from an earlier
placement than the one the other checks used. The finished layout
(``final/brx.def``, after the hold ECO) gives the routed figures again, apart
from the utilization (54.6% and 43.9%). Each cell of the table below holds the
clock tree stage's figure, then the routed one.

==========  =========  ==============  ==============  ==============
Interface   Registers  Latency (ns)    Offset (ns)     Skew (ns)
==========  =========  ==============  ==============  ==============
s_axis in   71         2.425 / 2.046   0.099 / 0.004   0.052 / 0.093
s_axis out  13         2.425 / 2.115   0.099 / 0.072   0.014 / 0.304
m_axis out  43         2.416 / 2.021   0.090 / -0.022  0.019 / 0.027
m_axis in   38         2.416 / 2.021   0.090 / -0.022  0.013 / 0.028
cmd in      73         2.673 / 2.304   0.347 / 0.262   0.353 / 0.095
cmd out     73         2.400 / 2.067   0.074 / 0.024   0.006 / 0.017
==========  =========  ==============  ==============  ==============

==========================  =============  =============
Figure                      Clock tree     Routed
==========================  =============  =============
latency over all flops      1.934 - 2.826  1.601 - 2.369
mean latency                2.326          2.043
widest clock net (sinks)    8              8
utilization                 54.6%          54.7%
standard-cell utilization   43.9%          44.0%
==========================  =============  =============

Utilization is cells and macros over the core. The standard-cell figure is
the cells over the core area that the macros leave. The first stage of the
command pipe arrives latest of the interfaces at both stages (0.26 ns after
the mean in the routed layout), and the registers behind ``s_axis_tready``
spread by 0.30 ns there. These are figures for the clock tree work, not a
diagnosis.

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
