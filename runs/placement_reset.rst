First placement: the reset pin at the sample port
=================================================

The first placement of the whole block (three lanes, ``make place`` on the
RTL of commit 5c92397) met every register-to-register path with ideal clocks
and missed one path by 0.56 ns: the raw reset pin to ``s_axis_tready``.

.. code-block:: text

   Startpoint: rst_core_n (input port)
   Endpoint: s_axis_tready (output port clocked by clk_core)
     0.116 ^ input12159/X (sg13g2_buf_1)
     0.341 ^ _2008_/X (sg13g2_a21o_2)
     ...
     1.064 ^ s_axis_tready (out)
     5.000   max_delay
    -4.500   output external delay
    -0.564   slack (VIOLATED)

Diagnosis
---------

``s_axis_tready`` is low during reset, so it is the input unit's registered
state ANDed with the internal reset. The internal reset comes from the
synchronizer through its test bypass, ``test_mode ? rst_core_n : stage2``.
Synthesis had built that mux from an a21o and other gates, so case analysis
on ``test_mode`` did not cut the path from the pin through the bypass, and
the 5 ns bound on the reset pin, less the port's 4.5 ns, left 0.5 ns for it.
Synthesis had also warned that the gate-built bypass could glitch if
``test_mode`` moved.

Fix
---

The bypass is now a kit mux cell, ``sg13g2_mux2_1``, inside ``reset_sync``
(commit f745976). Case analysis on its select cuts the bypass arc in
functional mode, and the only path from the pin to the port is the
synchronizer's clear arc, which timing does not trace. A trial exception on
the path was tried and removed, since early sign-off found that it then
matched no path.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
setup WNS, placed (ns)      -0.564      +1.632
setup TNS (ns)              -0.564      0.000
hold WNS, ideal clock (ns)  -0.516      -0.499
==========================  ==========  ==========

The hold misses are the SRAM inputs with ideal clocks; the clock tree and
its repair clear them.
