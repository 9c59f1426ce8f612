Integration notes
=================

The brx block is the uplink burst demodulator and turbo decoder of the
VDE-SAT payload receiver. It takes channelized slots on a 32-bit
AXI4-Stream slave at its south edge and returns the decoded bits and one
status word per slot on a 32-bit AXI4-Stream master at its north edge. A
72-bit command bus enters at the west edge and leaves at the east edge two
cycles later. The block runs on one clock, ``clk_core``, at 100 MHz in the
``brx`` grade or at 125 MHz in the ``brx_125`` grade, and is delivered as
one flat hard macro in IHP SG13G2 with six SRAM macros inside.
What the block does at its ports is specified in *Interface of the brx
block*. This page gives what the chip needs to place, connect and time it.

Outline
-------

Release 3.0's outline is sized from its netlist at the specification's 53%,
as the floorplan section of the specification derives it, and is frozen
with its pin table. Coordinates below are in um from the die's south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Item
     - Size (um)
     - Position
   * - Die
     - 2,250.72 x 1,421.28
     - long side west to east, along the through-bus
   * - Core
     - 2,230.56 x 1,398.60
     - 10.08 in from the west and east edges, 11.34 in from the south and
       north edges
   * - SRAM rows
     - 336.46 high
     - flush with the core's south and north edges

Signals route on Metal1 to Metal5 and the power grid uses Metal5 and
TopMetal1. The LEF abstract obstructs Metal1 to Metal5 over the whole die,
and on TopMetal1 it holds only the supply stripes, as pins. The chip routes
over the block on TopMetal2, where the block draws nothing.

The die is 3,198,903 um2, 10% less than the 3,557,305 um2 of releases 1.0
to 2.0 (2,376.48 x 1,496.88 um), which release 2.0's smaller netlist filled
to only 47.0% at the floorplan.

Changes for the chip in release 4.1
-----------------------------------

Release 4.1 replaces release 4.0 with the same outline, pins, stripes,
grades and port budgets. Its reset is taken through the synchronizer on
both edges, so no register clear falls between clock edges (*Reset*). The
figures of this section come from the candidate run of commit 1ead918,
whose layout the release run repeats.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Release 4.0
     - Release 4.1
   * - Reset assertion
     - with ``rst_core_n``, between clock edges
     - right after the second rising edge that sees ``rst_core_n`` low;
       ``clk_core`` must run in reset, and the ports are undefined after
       power-up until then
   * - Reset release, function, cycle counts and latencies
     - release 3.1's
     - the same
   * - Port flags (``s_axis_tready``, ``m_axis_tvalid``, ``tuser``,
       ``tlast``, ``cmd_out_valid``)
     - registers, ``s_axis_tready`` gated by the internal reset
     - registers gated by the internal reset, which is a register
   * - ``rst_core_n`` constraint
     - 5 ns bound to the synchronizer's clear pins, no hold check
     - 5 ns bound to its first flop's data pin, no hold check, with a zero
       input delay for the bound to start from
   * - Latest clock-to-output arcs, slow (Liberty views)
     - decoded output 3.178 ns, through-bus out 2.738 ns
     - 5.009 and 4.115 ns: the internal reset's path to the gated flags,
       within the inside budgets of 3.7 and 2.7 ns at 125 MHz (counted
       from the 1.935 ns mean arrival)
   * - Worst port slacks at 125 MHz, setup (slow) / hold (fast)
     - sample 0.602 / 0.101, decoded 1.406 / 0.156, through-bus in 1.577 /
       0.112, out 1.752 / 0.199 ns
     - sample 0.434 / 0.122, decoded 0.454 / 0.230, through-bus in 1.348 /
       0.137, out 0.318 / 0.195 ns
   * - Standard-cell area
     - 1,058,035 um2
     - 1,062,567 um2
   * - Outline, signal pins, supply stripes
     - release 3.0's frozen abstract
     - the same (``make lef-compare``: 0 differences over 248 pins and 323
       shapes)

The other arcs of the Liberty views moved by less than 0.3 ns, except the
setup of ``rst_core_n`` (-1.359 ns against -0.860 ns slow), which now ends
at the synchronizer's data pin. The chip's timing must load the new views.

Changes for the chip in release 4.0
-----------------------------------

Release 4.0 replaces release 3.1 in the chip's floorplan and adds a 125 MHz
grade. It is one layout, signed off twice: as ``brx`` at 100 MHz (10 ns)
and as ``brx_125`` at 125 MHz (8.0 ns). Both grades have the same port
budgets in ns, the same 0.3 ns setup and 0.05 ns hold uncertainty, and scan
shift at 25 MHz. The RTL, the function at the ports, the cycle counts and
the latencies are release 3.1's. The outline and every pin shape, the
supply stripes included, are release 3.0's (``make lef-compare`` finds 0
differences over 248 pins and 323 shapes), and the LEF differs from release
3.1's only in its antenna figures. The figures of this section come from
the candidate run of commit 3a27e48.

At 125 MHz one receiver handles 25% more bursts, and so 25% more channels.
A full-load burst takes 19,329 cycles at either grade, which is 5,173
bursts a second at 100 MHz and 6,466 at 125 MHz. The specification's bound
of 20,000 cycles per burst gives 5,000 and 6,250.

The outside delays stay the same in ns at both grades, so at 125 MHz every
inside budget is 2 ns shorter: 3.2 ns for the sample inputs, 3.7 ns for the
decoded outputs and 2.7 ns for the through-bus (*Port budgets*). The chip
loads the one set of Liberty views, which serves both grades, and the
hand-off constraints of the grade that it runs (*Hand-off views*).

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Release 3.1
     - Release 4.0
   * - Grades
     - 100 MHz
     - 100 MHz (``brx``) and 125 MHz (``brx_125``), one layout
   * - Outline, signal pins, supply stripes
     - release 3.0's frozen abstract
     - the same, shape for shape
   * - Bursts a second at full load (19,329 cycles)
     - 5,173
     - 5,173 at 100 MHz, 6,466 at 125 MHz
   * - Inside budgets, sample, decoded and through-bus ports
     - 5.2, 5.7 and 4.7 ns
     - the same at 100 MHz, 3.2, 3.7 and 2.7 ns at 125 MHz (*Port
       budgets*)
   * - Power, typical corner, sign-off's method, cells (total)
     - full 19.92 mW (23.30), quarter 7.10 mW (7.53), idle 1.41 mW (1.44)
     - at 100 MHz full 20.063 mW (23.446), quarter 7.168 mW (7.607), idle
       1.424 mW (1.452), and at 125 MHz full 25.075 mW (29.304), quarter 8.957 mW (9.505), idle 1.777 mW (1.811) (*Power figures*)
   * - Clock insertion delay (Liberty views)
     - 1.399 to 2.084 ns (slow), 0.615 to 0.878 ns (fast)
     - 1.475 to 2.164 ns (slow), 0.619 to 0.919 ns (fast)
   * - Mean register arrival (sign-off)
     - 1.926 ns (slow), 0.831 ns (fast)
     - 1.982 ns (slow), 0.847 ns (fast) at both grades (*Clock*)
   * - Port timing (Liberty views)
     - release 3.1's arcs
     - new arcs. The largest moves are the latest ``scan_out``
       clock-to-output (+0.350 ns slow), the sample inputs' setup
       (-0.267 ns slow) and the setup of ``m_axis_tready`` (-0.208 ns
       slow), all within the port budgets at both grades (table below)
   * - Hand-off constraints
     - one set at 100 MHz, from release 3.1's layout
     - one set for each grade, from release 4.0's layout (``make views``,
       *Constraints*)
   * - Static drop, block's share of 0.1%
     - 0.074% VDD, 0.036% VSS
     - 0.036% VDD and 0.040% VSS at 100 MHz, 0.045% and 0.050% at
       125 MHz (*Static drop*)
   * - Antenna figures in the LEF
     - those of release 3.1's nets
     - new metal areas, since every net was routed again
   * - Spare cells
     - 64 groups on the 8 x 8 grid
     - the same groups, names and contents, each group's centre within
       8 um of release 3.1's. 1,377 of the 1,472 cells moved within their
       groups, by a median of 8 um and at most 70 um in a straight line
       (4 um and 69 um along the rows), since they take the free sites
       around their points after the logic

The chip's timing must load the new views and the constraints of its
grade. A chip timed with release 3.1's views is timed again with release
4.0's, since arcs at every port group moved. Against release 3.1 the
sample inputs' and ``m_axis_tready``'s setup fell, which gives the chip's
paths into the block more room, and the latest ``scan_out`` and the
earliest through-bus output (+0.174 ns slow) came later:

.. list-table:: Liberty views of releases 3.1 and 4.0 at the tables' first index (ns)
   :header-rows: 1
   :widths: 18 34 12 12 12 12

   * - Group
     - Figure
     - 3.1 slow
     - 4.0 slow
     - 3.1 fast
     - 4.0 fast
   * - sample input
     - setup, worst
     - 0.754
     - 0.487
     - 0.265
     - 0.113
   * - sample input
     - hold, worst
     - 1.378
     - 1.446
     - 0.618
     - 0.641
   * - s_axis_tready
     - clock-to-output, earliest early
     - 2.798
     - 2.825
     - 1.171
     - 1.165
   * - s_axis_tready
     - clock-to-output, latest late
     - 4.349
     - 4.380
     - 1.771
     - 1.755
   * - decoded output
     - clock-to-output, earliest early
     - 2.822
     - 2.837
     - 1.161
     - 1.169
   * - decoded output
     - clock-to-output, latest late
     - 3.083
     - 3.178
     - 1.246
     - 1.276
   * - m_axis_tready
     - setup, worst
     - 0.404
     - 0.196
     - 0.081
     - 0.002
   * - m_axis_tready
     - hold, worst
     - 1.226
     - 1.352
     - 0.556
     - 0.597
   * - through-bus in
     - setup, worst
     - -1.103
     - -0.963
     - -0.476
     - -0.430
   * - through-bus in
     - hold, worst
     - 1.557
     - 1.499
     - 0.653
     - 0.635
   * - through-bus out
     - clock-to-output, earliest early
     - 2.332
     - 2.506
     - 0.990
     - 1.051
   * - through-bus out
     - clock-to-output, latest late
     - 2.707
     - 2.738
     - 1.111
     - 1.126
   * - scan in
     - setup, worst
     - -0.812
     - -0.825
     - -0.448
     - -0.431
   * - scan in
     - hold, worst
     - 1.377
     - 1.389
     - 0.629
     - 0.629
   * - scan out
     - clock-to-output, earliest early
     - 2.572
     - 2.451
     - 1.073
     - 1.033
   * - scan out
     - clock-to-output, latest late
     - 3.046
     - 3.396
     - 1.228
     - 1.334
   * - clock
     - insertion delay, min
     - 1.399
     - 1.475
     - 0.615
     - 0.619
   * - clock
     - insertion delay, max
     - 2.084
     - 2.164
     - 0.878
     - 0.919
   * - clock
     - mean register arrival (header)
     - 1.881
     - 1.939
     - 0.815
     - 0.830

Setup and hold are the worst over each group's pins, clock-to-output the
earliest early and the latest late arc, all at the least slew and load. The
views' headers give the mean register arrival as 1.939 ns slow and
0.830 ns fast (release 3.1: 1.881 and 0.815 ns). These are the layout
tool's figures, and sign-off's are in *Clock*.

What stays: the function, the cycle counts and latencies at the ports,
every port's timing budget in ns, the outline, every pin and stripe, the
supply nets and layers, the 9,533 flops in chains of 1,191 or 1,192, the
150 clock gates, and the spare cells' names, contents and grid.

Changes for the chip in release 3.1
-----------------------------------

Release 3.1 replaces release 3.0 in the chip's floorplan. Its outline and
every pin shape, the supply stripes included, are release 3.0's, which
``make lef-compare`` holds against release 3.0's LEF, and the LEF differs
only in its antenna figures. The function at the ports, the model and the
test cases are release 3.0's. What changes is the power, the clock tree
inside the block and, with it, the timing views.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 3.0
     - Release 3.1
   * - Outline, signal pins, supply stripes
     - frozen abstract
     - the same, shape for shape
   * - Power, typical corner, sign-off's method, cells (total)
     - full 21.82 mW (25.21), quarter 8.11 mW (8.55), idle 1.97 mW (2.00)
     - full 19.92 mW (23.30), quarter 7.10 mW (7.53), idle 1.41 mW (1.44)
       (*Power figures*)
   * - Clock insertion delay (Liberty views)
     - 1.372 to 1.957 ns (slow), 0.600 to 0.853 ns (fast)
     - 1.399 to 2.084 ns (slow), 0.615 to 0.878 ns (fast)
   * - Mean register arrival (sign-off)
     - 1.898 ns (slow)
     - 1.926 ns (slow), 0.831 ns (fast) (*Clock*)
   * - Port timing (Liberty views)
     - release 3.0's arcs
     - new arcs; the largest moves are the through-bus inputs' hold
       (+0.47 ns slow, +0.18 ns fast) and setup (-0.54 ns slow), the
       sample inputs' setup (+0.22 ns slow) and the latest
       ``s_axis_tready`` output (+0.25 ns slow), all within the port
       budgets (table below)
   * - Hand-off constraints
     - reference arrival of release 3.0's layout
     - new numbers from release 3.1's layout (``make views``)
   * - Static drop, block's share of 0.1%
     - 0.036% VDD, 0.034% VSS
     - 0.074% VDD, 0.036% VSS (*Static drop*)
   * - Antenna figures in the LEF
     - those of release 3.0's nets
     - new metal areas, since every net was routed again
   * - Spare cells
     - 64 groups on the 8 x 8 grid
     - the same groups, names and contents on the same grid points; 1,364
       of the 1,472 cells moved within their groups (median 4 um, at most
       91 um), since they take the free sites around their points after
       the logic

The chip's timing must load the new views and constraints. A chip timed
with release 3.0's views is timed again with release 3.1's, since arcs at
every port group moved:

.. list-table:: Liberty views of releases 3.0 and 3.1 at the tables' first index (ns)
   :header-rows: 1
   :widths: 18 34 12 12 12 12

   * - Group
     - Figure
     - 3.0 slow
     - 3.1 slow
     - 3.0 fast
     - 3.1 fast
   * - sample input
     - setup, worst
     - 0.533
     - 0.754
     - 0.159
     - 0.265
   * - sample input
     - hold, worst
     - 1.241
     - 1.378
     - 0.552
     - 0.618
   * - s_axis_tready
     - clock-to-output, earliest early
     - 2.746
     - 2.798
     - 1.127
     - 1.171
   * - s_axis_tready
     - clock-to-output, latest late
     - 4.099
     - 4.349
     - 1.686
     - 1.771
   * - decoded output
     - clock-to-output, earliest early
     - 2.663
     - 2.822
     - 1.116
     - 1.161
   * - decoded output
     - clock-to-output, latest late
     - 3.158
     - 3.083
     - 1.277
     - 1.246
   * - m_axis_tready
     - setup, worst
     - 0.427
     - 0.404
     - 0.070
     - 0.081
   * - m_axis_tready
     - hold, worst
     - 0.988
     - 1.226
     - 0.483
     - 0.556
   * - through-bus in
     - setup, worst
     - -0.561
     - -1.103
     - -0.285
     - -0.476
   * - through-bus in
     - hold, worst
     - 1.085
     - 1.557
     - 0.474
     - 0.653
   * - through-bus out
     - clock-to-output, earliest early
     - 2.408
     - 2.332
     - 1.045
     - 0.990
   * - through-bus out
     - clock-to-output, latest late
     - 2.596
     - 2.707
     - 1.110
     - 1.111
   * - scan in
     - setup, worst
     - -0.596
     - -0.812
     - -0.312
     - -0.448
   * - scan in
     - hold, worst
     - 1.204
     - 1.377
     - 0.548
     - 0.629
   * - scan out
     - clock-to-output, earliest early
     - 2.542
     - 2.572
     - 1.055
     - 1.073
   * - scan out
     - clock-to-output, latest late
     - 3.131
     - 3.046
     - 1.271
     - 1.228
   * - clock
     - insertion delay, min
     - 1.372
     - 1.399
     - 0.600
     - 0.615
   * - clock
     - insertion delay, max
     - 1.957
     - 2.084
     - 0.853
     - 0.878
   * - clock
     - mean register arrival (header)
     - 1.850
     - 1.881
     - 0.799
     - 0.815

Setup and hold are the worst over each group's pins, clock-to-output the
earliest early and the latest late arc, all at the least slew and load.
The views' headers give the mean register arrival as 1.881 ns slow and
0.815 ns fast (release 3.0: 1.850 and 0.799 ns); these are the layout
tool's figures, and sign-off's are in *Clock*.

What stays: the function and every port's timing budget, the outline, every
pin and stripe, the supply nets and layers, the 9,533 flops in chains of
1,191 or 1,192, and the spare cells' names, contents and grid.

Changes for the chip in release 3.0
-----------------------------------

Release 3.0 is release 2.0's netlist on a smaller outline, so the chip
takes it as a new abstract. Its function at the ports, the model and the
test cases are release 2.0's, and the testbench's twelve runs pass on both.
Every signal pin keeps its edge, its layer, its size and its place in the
order along its edge (``make lef-compare`` holds the order and layers to
release 2.0's LEF), so the chip's wiring to the block keeps its topology
and only its end points move.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 2.0
     - Release 3.0
   * - Die
     - 2,376.48 x 1,496.88 um (3,557,305 um2)
     - 2,250.72 x 1,421.28 um (3,198,903 um2), core 2,230.56 x 1,398.60 um
   * - Signal pins
     - release 1.0's table
     - west and east pins 37.80 um further south, east pins on
       x = 2,250.36 um, north pins on y = 1,420.92 um at the same x,
       ``scan_in[7:6]`` 125.76 um further west, other south pins unchanged
       (*Signal pins*)
   * - Supply stripes (TopMetal1)
     - 40 VSS from x = 25.08 um and 39 VDD from x = 55.08 um, 60 um pitch
     - 37 VSS from x = 30.36 um and 37 VDD from x = 60.36 um, 60 um pitch,
       running to y = 1,410.16 um; the three short channel stripes moved
       with the macros (*Supply pins*)
   * - Port timing (Liberty views)
     - insertion delay 1.330 to 1.949 ns (slow), 0.592 to 0.834 ns (fast)
     - 1.372 to 1.957 ns (slow), 0.600 to 0.853 ns (fast); new tables for
       every arc, so the chip's timing must load the new views
   * - Hand-off constraints
     - reference arrival of release 2.0's layout
     - new numbers from release 3.0's layout (``make views``)
   * - Power, typical corner, full load (sign-off's method)
     - 25.19 mW, 21.81 mW of it in standard cells
     - 25.21 mW, 21.82 mW of it in standard cells (*Power figures*)
   * - Static drop, block's share
     - 0.03% (measured on an earlier layout)
     - 0.1% of the 2.5%, with 0.036% measured (*Static drop*)
   * - Antenna figures in the LEF
     - those of release 2.0's nets
     - new metal areas on most pins, since every net was routed again
   * - Spare cells
     - 64 groups, columns at x about 190 to 2,180 um
     - the same 64 groups, columns at x about 180 to 2,060 um
       (*Spare cells*)

What stays: the function and every port's timing budget, the pins' edges,
layers, sizes and order, the supply nets and layers, the 9,533 flops in
chains of 1,191 or 1,192, the 130 clock gates, and the spare cells' names
and contents.

Changes for the chip in release 2.0
-----------------------------------

Release 2.0 replaces release 1.1 in place. Its outline, its pins (layer,
place and size of every pin, ``make lef-compare``), its supply stripes and
its function at the ports are those of release 1.1. The model and the test
cases are unchanged, and the testbench's twelve runs pass on both. What the
chip sees differently:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.1
     - Release 2.0
   * - Port timing (Liberty views)
     - insertion delay 0.990 to 1.788 ns (slow)
     - 1.330 to 1.949 ns (slow), 0.592 to 0.834 ns (fast); new tables
       for every arc, so the chip's timing must load the new views
   * - Hand-off constraints
     - reference arrival of release 1.1's layout
     - new numbers from release 2.0's layout (``make views``)
   * - Power, typical corner, full load (sign-off's method)
     - 36.95 mW, 33.56 mW of it in standard cells
     - 25.19 mW, 21.81 mW of it in standard cells (*Power figures*)
   * - Antenna figures in the LEF
     - those of release 1.1's nets
     - new metal areas on most pins, since the nets inside are new
   * - Spare cells
     - none
     - 64 groups (*Spare cells*)
   * - Flops, chains, clock gates
     - 10,914 flops, chains of 1,364 or 1,365, 56 gates
     - 9,533 flops, chains of 1,191 or 1,192, 130 gates

Signal pins
-----------

Every signal pin is a rectangle on the die edge, 0.20 x 0.72 um on Metal2
(south and north) or 0.72 x 0.20 um on Metal3 (west and east), two tracks
apart at least. ``flow/brx_pins.csv`` gives the layer, edge, centre and
size of every signal pin. The floorplan places each port from it and stops
on a port that the table lacks or a row without a port, the floorplan check
holds every placed pin to it, and ``make lef-compare`` holds the built LEF
to it. A new netlist or an ECO on release 3.0's abstract therefore keeps
the pins where the chip's floorplan has them, as releases 3.1 and 4.0 do.
The spans below are read from the table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 8 19 19

   * - Interface
     - Ports
     - Edge
     - Layer
     - Stretch (um)
     - Span of the pins (um)
   * - Command in
     - ``cmd_in_data[71:0]``, ``cmd_in_valid``
     - west
     - Metal3
     - y 357.80 to 1,063.48
     - y 694.68 to 871.08
   * - Command out
     - ``cmd_out_data[71:0]``, ``cmd_out_valid``
     - east
     - Metal3
     - y 357.80 to 1,063.48
     - y 694.68 to 871.92
   * - Sample input
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``s_axis_tready``
     - south
     - Metal2
     - x 893.36 to 1,814.00
     - x 1,197.12 to 1,290.24
   * - Clock
     - ``clk_core``
     - south
     - Metal2
     - fixed
     - x 1,416.48
   * - Reset
     - ``rst_core_n``
     - south
     - Metal2
     - x 893.36 to 1,814.00
     - x 1,510.08
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - south
     - Metal2
     - x 893.36 to 1,814.00
     - x 893.76 to 1,811.52
   * - Decoded output
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tid[7:0]``, ``m_axis_tready``
     - north
     - Metal2
     - x 810.48 to 2,240.64
     - x 1,148.16 to 1,461.12
   * - Scan out
     - ``scan_out[7:0]``
     - north
     - Metal2
     - x 810.48 to 2,240.64
     - x 960.96 to 978.24

The west and east stretches are the band between the SRAM rows, the south
stretch is the gap between the two capture banks, and the north stretch
lies east of the north SRAM row. ``scan_en`` and ``scan_in[5:0]`` sit at
the west end of the south stretch, ``scan_in[7:6]`` at its east end and
``test_mode`` beside ``rst_core_n``.

Release 3.0 moves every pin, but no pin changes its edge, layer, size or
place in the order along its edge. Against release 2.0, west and east pins
are 37.80 um further south, the east pins stand on the new east edge
(x = 2,250.36 um), north pins stand on the new north edge (y = 1,420.92 um)
at the same x, and south pins keep their place except ``scan_in[6]`` and
``scan_in[7]``, which are 125.76 um further west. The specification's
floorplan section gives the reason for each move.

Supply pins
-----------

The block's supply pins are its vertical TopMetal1 stripes. VDD and VSS
alternate 30 um apart, so each net repeats at 60 um, and the 74 stripes are
centred in the core.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 10 12 42

   * - Net
     - Layer
     - Full stripes
     - Width
     - Pitch
     - Stripe centres (x, um)
   * - VSS
     - TopMetal1
     - 37
     - 4.0 um
     - 60 um
     - 30.36 to 2,190.36
   * - VDD
     - TopMetal1
     - 37
     - 4.0 um
     - 60 um
     - 60.36 to 2,220.36

The full stripes run from y = 11.12 um to 1,410.16 um. Three short stripes
in the channels between SRAMs belong to the same pins, two of VDD at
x = 441.50 um (y 11.12 to 363.51) and x = 261.38 um (y 1,057.77 to
1,410.16) and one of VSS at x = 548.66 um (y 1,061.55 to 1,410.57). Inside
the block the Metal1 rails join the TopMetal1 stripes through via stacks at
every crossing, and over each SRAM, Metal5 stripes (2.2 um at a 20 um
pitch) join the macro's Metal4 supply bars to TopMetal1. Both SRAM supplies
(``VDD!`` and ``VDDARRAY!``) are on VDD.

The chip joins the block from TopMetal2. Its TopMetal2 stripes run west to
east across the block, on the kit's 4.0 um track pitch, and drop TopVia2
arrays onto every TopMetal1 stripe of their own net where they cross it. The
static drop below assumes that every stripe is fed in this way.

Clock
-----

The clock tree starts at the ``clk_core`` pin and is built inside the block
from buffers only. It drives every register, the 150 clock gates and the
six SRAM clock pins. The chip sees it as an insertion delay from the pin.
Since release 3.1 the 26 gates that the pin feeds directly stand together
where the clock trunk meets the middle of the through-bus band, so the part
of the tree that never stops is short (68 buffers).

.. list-table:: Clock figures of release 4.1 (release run of commit 0169738), the same at both grades
   :header-rows: 1
   :widths: 34 18 18 30

   * - Figure
     - Slow corner (1.08 V, 125 C)
     - Fast corner (1.32 V, -40 C)
     - Source
   * - Mean clock arrival at the registers
     - 1.979 ns (4.0: 1.982)
     - 0.856 ns (4.0: 0.847)
     - sign-off
   * - Insertion delay, shortest to longest register
     - 1.479 to 2.131 ns (4.0: 1.475 to 2.164)
     - 0.632 to 0.912 ns (4.0: 0.619 to 0.919)
     - Liberty views (clock tree path at zero slew)
   * - Clock skew over all registers
     - 0.318 ns (4.0: 0.302)
     - not recorded
     - sign-off
   * - Port skew (port registers against the mean)
     - 0.113 ns (4.0: 0.161)
     - 0.034 ns (4.0: 0.060)
     - sign-off
   * - SRAM clock lead against the mean
     - 0.429 to 0.456 ns (4.0: 0.425 to 0.464)
     - 0.187 to 0.207 ns (4.0: 0.184 to 0.212)
     - ECO stage's clock report

Sign-off of both grades reads the same clock, since the layout is one. The
root buffer stands at the ``clk_core`` pin, so the chip's clock driver sees
one buffer input. Every routed SRAM lead lies inside the window of 0.4 to
0.5 ns. The ECO stage mends a lead that lies within 0.02 ns of the window's
edges, and in the release run of 4.1 it mended those of both capture banks
and extrinsic bank 0, which routing had left at 0.413, 0.408 and
0.501 ns.

The port budgets count from the mean clock arrival at the block's
registers. They assume that the chip clocks the registers at the far end of
each port path at that same time, so the chip's tree must reach the
``clk_core`` pin one insertion delay ahead of its own registers. The port
registers inside the block sit close to the mean, because the tree is built
to a skew bound of 0.15 ns, and sign-off checks the registers on port paths
against the mean at both corners. In a block with macros its bar is 3% of
the period or 0.5 ns, whichever is larger, so 0.5 ns at both grades, and
the worst port register of release 4.1 (``u_command_pipe.east_data[8]``)
arrives 0.113 ns after the mean at the slow corner. Any
skew between the chip's registers and the block's mean arrival is outside
the block's budgets and must come from the chip's part of each path.

The six SRAM clock pins are clocked 0.4 to 0.5 ns ahead of the mean
arrival at the slow corner, which widens the read window and adds to the
hold margin at the macros' inputs. Since release 4.0 the registers that
take the SRAM reads are clocked about 0.17 ns later than the mean, through
one ``sg13g2_buf_2`` on each of their leaf nets (50 in release 4.1), which gives
the reads room at 8 ns (*Implementation*, *Closure at 125 MHz*). Scan
stitching keeps these registers off the chains' ends, so none of them is a
port register. Both offsets lie wholly inside the block and need nothing
from the chip.

Port budgets
------------

Each port path is split into an outside delay, which is the chip's part,
and an inside budget, which is what the block keeps after the 0.3 ns setup
uncertainty. Both count from the mean clock arrival at the block's
registers. The outside delays are the same in ns at both grades, so each
inside budget is 2 ns shorter at 8.0 ns than at 10 ns. Every minimum delay is 0, so the block meets hold with no delay
outside, against 0.05 ns hold uncertainty. The budgets assume a
``sg13g2_buf_4`` driving every input and 15 fF on every output, or 25 fF on
``cmd_out_*``, whose neighbour is far away. Sign-off holds the constraints
to these drivers and loads.

.. list-table:: Functional mode, 10 ns (``brx``) and 8.0 ns (``brx_125``) period
   :header-rows: 1
   :widths: 32 9 15 13 13 18

   * - Ports
     - Edge
     - Outside delay
     - Inside budget, 10 ns
     - Inside budget, 8.0 ns
     - Drive or load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser`` (in)
     - south
     - 4.5 ns
     - 5.2 ns
     - 3.2 ns
     - ``sg13g2_buf_4``
   * - ``s_axis_tready`` (out)
     - south
     - 4.5 ns
     - 5.2 ns
     - 3.2 ns
     - 15 fF
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tid`` (out)
     - north
     - 4.0 ns
     - 5.7 ns
     - 3.7 ns
     - 15 fF
   * - ``m_axis_tready`` (in)
     - north
     - 4.0 ns
     - 5.7 ns
     - 3.7 ns
     - ``sg13g2_buf_4``
   * - ``cmd_in_data``, ``cmd_in_valid`` (in)
     - west
     - 5.0 ns
     - 4.7 ns
     - 2.7 ns
     - ``sg13g2_buf_4``
   * - ``cmd_out_data``, ``cmd_out_valid`` (out)
     - east
     - 5.0 ns
     - 4.7 ns
     - 2.7 ns
     - 25 fF
   * - ``scan_in`` (in)
     - south
     - 4.5 ns
     - 5.2 ns
     - 3.2 ns
     - ``sg13g2_buf_4``
   * - ``scan_out`` (out)
     - north
     - 4.0 ns
     - 5.7 ns
     - 3.7 ns
     - 15 fF
   * - ``rst_core_n`` (in)
     - south
     - 5 ns bound from the pin to the
       synchronizer, no hold check
     -
     -
     - ``sg13g2_buf_4``
   * - ``scan_en``, ``test_mode`` (in)
     - south
     - held at 0
     -
     -
     - ``sg13g2_buf_4``

The scan chains pass functional data too, so their ends are timed in both
modes, to the budgets of their edges in functional mode. The reset may
change at any time and reaches only the first flop of the block's
synchronizer, which is why only that wire is bounded.

In scan shift ``clk_core`` runs at 25 MHz (40 ns), ``scan_en`` and
``test_mode`` are held at 1, and every port with a path gets 10 ns outside
and a minimum of 0, with the same drivers and loads. ``rst_core_n`` is then
an ordinary input, since it drives the registers directly in test mode.

Sign-off's timing tables give each group's worst slack against these
budgets in functional mode, setup at the slow corner and hold at the fast
corner. The setup slacks at 8.0 ns are those at 10 ns less the 2 ns that
the period loses, and hold does not depend on the period. The
tightest port at 125 MHz is ``cmd_out_valid``, which the internal reset
gates: its path runs from the synchronizer's last flop through the reset
tree, and so do the worst paths of the decoded output's flags.

.. list-table:: Worst port slack of release 4.1, functional mode (release run of commit 0169738)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Setup, slow, 10 ns
     - Setup, slow, 8.0 ns
     - Hold, fast, both grades
   * - sample input (``s_axis_*``)
     - 2.434 ns
     - 0.434 ns
     - 0.122 ns
   * - decoded output (``m_axis_*``)
     - 2.454 ns
     - 0.454 ns
     - 0.230 ns
   * - through-bus in (``cmd_in_*``)
     - 3.348 ns
     - 1.348 ns
     - 0.137 ns
   * - through-bus out (``cmd_out_*``)
     - 2.318 ns
     - 0.318 ns
     - 0.195 ns
   * - scan ports
     - 3.748 ns
     - 1.748 ns
     - 0.078 ns

Reset
-----

``rst_core_n`` is active low and may be asserted and released at any
time, with ``clk_core`` running. Both edges pass through a two-flop
synchronizer, so the block's internal reset begins right after the second
rising edge of ``clk_core`` that sees the pin low, and ends right after the
second that sees it high. A pin held low over one rising edge resets the
block for one cycle. Hold it low for two clock periods to be sure that it
is taken, since a shorter pulse can fall between edges or inside a flop's
setup and hold window. Up to that second edge the ports work normally, and
the words that enter then are lost with the block's state. No port accepts
a transfer while the internal reset is asserted. Every register clear
follows a rising edge, so the ports and the SRAM pins change only after an
edge.

At power-up every register, the synchronizer's included, holds an
undefined value until the second rising edge with the pin low, so the
clock must run during the power-up reset, and the neighbours must ignore
the ports until then. A neighbour that is not reset with the block sees
the ports stop in mid-transfer: ``m_axis_tvalid`` can fall before its word
is taken, so an output slot can end without ``tlast``, and the words that
the channelizer sends after the reset, the rest of a slot included, are
taken as new slots.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While the internal reset is asserted
     - First cycle after it ends
   * - ``s_axis_tready``
     - low, no word is accepted
     - high, a sample or packet word is accepted
   * - ``m_axis_tvalid``
     - low
     - low until the block has a word to send
   * - ``cmd_out_valid``
     - low, a word presented on ``cmd_in_*`` is dropped
     - a word presented now is passed on and leaves two cycles later

Reset drops every captured slot, the loop's work and the output, and
returns the settings to the values that the interface lists. The SRAMs keep
their contents, and the permutation table keeps its entries through a reset.
After power-up the table is undefined, and a permutation packet must be
sent before the first burst. In scan modes (``test_mode`` = 1) the
synchronizer is bypassed and ``rst_core_n`` drives the internal reset
directly, so it must be held high during shift. To leave test mode in
reset, hold ``rst_core_n`` low with ``scan_en`` at 0 for two rising edges
of ``clk_core`` before ``test_mode`` falls, so that the synchronizer holds
the reset when the bypass opens.

Scan
----

Every functional flop is a scan flop, stitched into eight chains from
``scan_in[i]`` on the south edge to ``scan_out[i]`` on the north edge. In
release 2.0's layout each chain holds 1,191 or 1,192 flops (9,533 in all),
against 1,364 or 1,365 (10,914) in release 1.1. The 128 spare flops are on
no chain until an ECO uses them. Shift runs at 25 MHz with ``scan_en`` = 1,
``test_mode`` = 1 and ``rst_core_n`` high. Every clock gate, those in the
RTL and those that synthesis inferred, opens with ``scan_en``. In
functional mode both ``scan_en`` and ``test_mode`` must be 0.

Power
-----

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2.5% of the supply on each rail.
The block is one level inside the chip, and the chip's drop down to the
TopMetal1 stripes adds to the block's own drop below them, so the 2.5% is
shared between the two levels.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Part of the path
     - Share per rail
     - Source
   * - Block, from its TopMetal1 stripes to every cell and SRAM
     - 0.1%
     - release 4.1 measures 0.035% (VDD) and 0.032% (VSS) at 100 MHz and
       0.044% and 0.039% at 125 MHz, release 3.1 0.074% and 0.036%
   * - Chip, from its supply to the block's TopMetal1 stripes
     - at most 2.4%
     - the rest of the 2.5%

Sign-off measured the block's drop at the power of each grade's full-load
window, typical corner, with every TopMetal1 stripe held at the supply over
its whole length. The drop along a stripe between two of the chip's
TopMetal2 crossings is therefore on the chip's side and belongs in its
2.4%. The block's share of 0.1% kept about three times release 3.0's drop
in hand, so that a later layout of the block need not move the chip's
budget.

.. list-table:: Static drop of release 4.1 (release run of commit 0169738)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - 100 MHz (``brx``)
     - 125 MHz (``brx_125``)
     - Worst node
   * - VDD
     - 0.420 mV (0.035%)
     - 0.525 mV (0.044%)
     - west command-pipe stage (``west_data[25]``)
   * - VSS
     - 0.379 mV (0.032%)
     - 0.473 mV (0.039%)
     - east command-pipe stage (``east_data[17]``)

Both grades stay within the block's share, with half of it or more left.
The drop at 125 MHz is 25% higher, as is the full-load power. The command-pipe stages' flops and leaf buffers
switch in every cycle at the die's edges. Release 3.1's 0.074% on VDD came
from the solver's model on two rails of the west stage, which the cells'
pin tabs cut into slices 5 nm wide (run record *VDD drop of release 3.1*).
Release 4.0's placement did not repeat it, and in sign-off's voltage table
of its candidate run at 100 MHz no step along a Metal1 rail exceeded
0.093 mV, against 0.514 mV in release 3.1. Release 4.1's worst VDD node
lies close to release 3.0's 0.427 mV.

Power figures
~~~~~~~~~~~~~

The figures below come from the workload run's activity on the final
netlist of release 4.1 (release run of commit 0169738), with parasitics
extracted from its layout, at the typical corner (1.2 V, 25 C). They are
sign-off's power analysis, run once a window (``make power-signoff``), with
the workload at each grade's period. The SRAM figures rest on the kit's
typical macro model and are estimates. The ratios use standard-cell power,
as the specification states its targets. At 100 MHz the budget is release
3.1's (*Power*), and at 125 MHz the specification's ratios apply.

.. list-table:: 100 MHz (``brx``)
   :header-rows: 1
   :widths: 18 14 12 14 20 22

   * - Window
     - Standard cells
     - SRAMs
     - Total
     - Ratio to full load (cells)
     - Release 4.0 (cells, ratio)
   * - full load
     - 20.19 mW
     - 3.38 mW
     - 23.57 mW
     - reference
     - 20.06 mW
   * - quarter load
     - 7.28 mW
     - 0.44 mW
     - 7.72 mW
     - 36.0% (target 40%, budget 37.2%)
     - 7.17 mW, 35.7%
   * - idle
     - 1.47 mW
     - 0.03 mW
     - 1.50 mW
     - 7.3% (target 15%, budget 9.0%)
     - 1.42 mW, 7.1%
   * - idle, no slots
     - 1.33 mW
     - 0.00 mW
     - 1.33 mW
     - 6.6%
     - 1.29 mW, 6.4%

.. list-table:: 125 MHz (``brx_125``)
   :header-rows: 1
   :widths: 18 14 12 14 20 22

   * - Window
     - Standard cells
     - SRAMs
     - Total
     - Ratio to full load (cells)
     - Against 100 MHz (cells)
   * - full load
     - 25.23 mW
     - 4.23 mW
     - 29.46 mW
     - reference
     - +25.0%
   * - quarter load
     - 9.09 mW
     - 0.55 mW
     - 9.64 mW
     - 36.0% (target 40%)
     - +25.0%
   * - idle
     - 1.84 mW
     - 0.03 mW
     - 1.87 mW
     - 7.3% (target 15%)
     - +24.7%
   * - idle, no slots
     - 1.66 mW
     - 0.00 mW
     - 1.66 mW
     - 6.6%
     - +24.8%

The layout is one, so the 125 MHz figures are the 100 MHz ones scaled by
the clock, within a few tenths of a percent: every window switches the same
nets in the same cycles, 25% more of them a second. A chip that runs the
block at 125 MHz budgets a quarter more power in every window. Against
release 3.1 at 100 MHz, release 4.0 rose by 0.14 mW at full load and
0.01 mW in idle: the tree builder sizes the tree that never stops against
the 8 ns timing, with larger buffers in the same places (0.635 mW in idle
in the first trial at 8 ns, against 0.563 mW), and the buffers that clock
the SRAM read registers late add their share (*Layout at 125 MHz*).
Release 4.1 adds 0.13 mW at full load, 0.11 mW at quarter load and
0.05 mW in idle to release 4.0's, which leaves 0.023 and 0.007 mW of the
quarter-load and idle budgets. In idle the always-on tree, sized
differently on the new placement, takes 0.042 mW more. Under load more
hold and repair buffers on the through-bus and port paths take about
0.1 mW more (*Release 4.1*, the run record).

Sign-off's power engine counts each flop's clock-pin energy about 1.7
times, because it adds the flop's unconditioned power table to its
conditioned ones. The layout tool's analysis of the same activity reads
16.39 mW of standard cells at full load, 6.00 mW at quarter load (36.6%)
and 1.14 mW in idle (6.9%) at 100 MHz, and 20.48, 7.50 (36.6%) and
1.42 mW (6.9%) at 125 MHz. The chip's power budget can take the lower
figures, and those above are an upper bound.

Spare cells
-----------

The block carries 64 groups of spare cells for metal-only changes. They
stand on an 8 x 8 grid over the standard-cell area: eight columns spread
evenly between the two command pipe regions, and in each column eight rows
spread over the span that the SRAM rows and their halos leave free. In
releases 3.0 and 3.1, columns 0 to 2 (x about 180, 450 and 720 um) therefore hold
their groups in the band between the SRAM rows, columns 3 to 5 (x about
990, 1,255 and 1,525 um) run from the south edge to the north edge, and
columns 6 and 7 (x about 1,795 and 2,060 um) run from the band, above
capture bank 1, to the north edge. No group stands in a channel between
macros. A group's cells lie within about 40 x 20 um of each other, and
within 103 x 60 um at most (run of commit 31c7158). In release 3.1 the
cells take the free sites around the same grid points after the new
netlist's logic, so most moved a few micrometres (median 4 um, at most
91 um) against release 3.0.

.. list-table:: One group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Instance names
   * - ``sg13g2_inv_1``
     - 2
     - ``spare_R_C_inv_0``, ``spare_R_C_inv_1``
   * - ``sg13g2_nand2_1``
     - 2
     - ``spare_R_C_nand2_0``, ``spare_R_C_nand2_1``
   * - ``sg13g2_a22oi_1``
     - 2
     - ``spare_R_C_a22oi_0``, ``spare_R_C_a22oi_1``
   * - ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_nand3_1``,
       ``sg13g2_mux2_1``, ``sg13g2_a221oi_1``
     - 1 each
     - ``spare_R_C_nor2_0`` and so on
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``spare_R_C_flop_0``, ``spare_R_C_flop_1``
   * - ``sg13g2_tielo``
     - 6
     - ``spare_R_C_tielo_0`` to ``spare_R_C_tielo_5``, driving the nets
       ``spare_R_C_low_0`` to ``spare_R_C_low_5``
   * - ``sg13g2_tiehi``
     - 1
     - ``spare_R_C_tiehi_0``, output open

R is the row (0 at the south edge) and C the column (0 at the west edge).
In all there are 896 spare gates, 128 spare flops and 448 tie cells
(1,472 cells, 20,554 um2, 0.7% of the core), as in release 2.0. The
group's mix follows the cells that functional changes have needed so far,
with two ``sg13g2_a22oi_1`` because that cell was used most. It is sized by
count: the 896 gates cover an edit of ECO 1's size (about 890 gates), but
by type ECO 1 would have needed more ``sg13g2_a22oi_1``, ``sg13g2_inv_1``,
``sg13g2_nor2_1`` and ``sg13g2_o21ai_1`` cells than the groups hold, and
other spare types would have to stand in for them.

Every input of a spare cell is tied low, and each ``sg13g2_tielo`` drives
eight inputs at most, the kit's fanout limit. The spare flops are held in
reset (``RESET_B`` low) with their clock, data and scan pins low, so
nothing in a group toggles. Spare outputs are open. The spare flops are on
no scan chain and on no clock tree, and the scan and gating figures leave
them out. Every spare cell is locked in place and marked dont-touch, so
repair, the clock tree and later legalization leave it alone.

An ECO finds the spares by name, for example ``get_cells spare_*_flop_*``
for all spare flops, ``get_cells spare_3_4_*`` for one group, or
``[$block findInst spare_3_4_nand2_0]`` in the database. The nearest group
to a point is found from the instances' locations. To use a spare cell, an
ECO:

#. clears the dont-touch mark of the spare cell and of the tie nets that
   it leaves, since the database refuses to disconnect a pin of a
   dont-touch cell;
#. disconnects each input that it needs from its ``spare_R_C_low_N`` net
   and connects it to the new signal, and connects the output;
#. ties an input that must be high to ``spare_R_C_tiehi_0``, for example
   one input of the AND pair of a ``sg13g2_a21oi_1`` that is to act as a
   NOR;
#. for a spare flop, connects ``CLK`` to a leaf of the clock tree with room
   (eight sinks at most), ``RESET_B`` to the reset net, and appends it to a
   scan chain through ``SCD`` and ``SCE``;
#. renames the cell (``eco_`` instead of ``spare_``), so that the stage
   checks and the cell counts take it as logic, and marks it dont-touch
   again unless repair may size it;
#. routes only the nets that it changed.

Antennas
--------

The LEF abstract gives each input pin's gate area (``ANTENNAGATEAREA``) and
each output pin's diffusion area (``ANTENNADIFFAREA``), together with the
metal area of the pin's net inside the block. An input whose net carries a
repair diode also lists that diode's area. The chip's antenna check can take
the block's pins from these figures.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - View
     - Make target
     - File
   * - Layout
     - ``make gds``
     - ``build/brx/final/brx.gds``, copied to ``build/brx/views/brx.gds``
       by ``make views``
   * - Abstract
     - ``make views``
     - ``build/brx/views/brx.lef``
   * - Timing, slow and fast
     - ``make views``
     - ``build/brx/views/brx_slow.lib``, ``brx_fast.lib``, with committed
       copies in ``views/`` that sign-off holds equal to the ones built
   * - Netlist
     - ``make views``
     - ``build/brx/views/brx.v``, the final netlist without fill
   * - Parasitics
     - ``make views``
     - ``build/brx/views/brx.spef``, the nominal extraction, and
       ``brx_slow.spef``, ``brx_fast.spef``, the same with the corners'
       capacitance (1.12 and 0.88 times), as sign-off reads it
   * - Constraints, 100 MHz (``brx``)
     - ``make views``
     - ``build/brx/views/brx_func_slow.sdc``, ``brx_func_fast.sdc``,
       ``brx_shift_slow.sdc``, ``brx_shift_fast.sdc``
   * - Constraints, 125 MHz (``brx_125``)
     - ``make views``
     - ``build/brx/views/brx_125_func_slow.sdc``,
       ``brx_125_func_fast.sdc``, ``brx_125_shift_slow.sdc``,
       ``brx_125_shift_fast.sdc``

These are the views of the layout that ``make`` builds from ``rtl/``, and
``views/`` holds release 4.1's LEF and Liberty. The layout, abstract,
timing views, netlist and parasitics serve both grades, and only the
constraints are written for each. ``make lef-compare``
holds the built LEF to the frozen outline and pin table, and every pin
shape, the supply stripes included, and each edge's pin order and layers
to release 3.0's LEF (commit 0782c59). It failed on a copy with one pin
moved by a track, on one with two pins swapped and on one with a VDD
stripe moved by 0.48 um.

Each Liberty view is written in a session of its own corner, because with
both corners loaded the timing model takes the slow clock-to-output into
the fast view. The views are written from the block's functional
constraints without their ``set_driving_cell`` lines, since the chip
supplies the real drivers.

Constraints
~~~~~~~~~~~

The block's own constraints (``constraints/brx_func.sdc`` and
``brx_shift.sdc``) give each port budget against the clock arrival at one
register of the block, the one nearest the mean arrival, as a
``-reference_pin`` that the sign-off command's SDC procedures find on the
built tree. A chip flow has no such procedures, so the hand-off
constraints carry the same delays as plain numbers, in one file for each
grade, mode and corner. ``make views`` writes them with ``flow/handoff_sdc.tcl``
from the routed block and the corner's SPEF. Sign-off's timer starts an
input's ``-max`` delay at the reference register's late clock arrival and
its ``-min`` delay at the early one, and takes the required time of an
output from the same arrivals. Each file therefore adds that arrival to an
input's budget and takes it off an output's, and copies everything else
unchanged, drivers and loads included.

For example, in release 4.1 the reference register's clock arrives
1.8884 ns early and 2.0871 ns late at the slow corner. The 4.5 ns budget of
the sample inputs becomes ``set_input_delay -max 6.5871`` and ``-min
1.8884``, and the 4.0 ns budget of the decoded outputs becomes
``set_output_delay -max 1.9129`` and ``-min -1.8884``. Each file names its
reference register and both arrivals in a comment. The two grades' files of
a mode and corner differ only in the clock period (10.0 or 8.0 ns in
functional mode), since the budgets are the same in ns and the layout is
one. The numbers hold for this layout only, and ``make views`` writes them
anew from any other.

The chip loads the files of the grade that it runs:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Grade
     - Functional mode
     - Scan shift (25 MHz)
   * - ``brx``, 100 MHz
     - ``brx_func_slow.sdc``, ``brx_func_fast.sdc``
     - ``brx_shift_slow.sdc``, ``brx_shift_fast.sdc``
   * - ``brx_125``, 125 MHz
     - ``brx_125_func_slow.sdc``, ``brx_125_func_fast.sdc``
     - ``brx_125_shift_slow.sdc``, ``brx_125_shift_fast.sdc``

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Task
     - Files
   * - Time the block alone, as sign-off does
     - ``brx.v`` and the kit's Liberty, with ``brx_CORNER.spef`` and
       ``GRADE_MODE_CORNER.sdc`` of the same corner (``GRADE`` is
       ``brx`` or ``brx_125``)
   * - Time the chip with the block as a timing view
     - ``brx_slow.lib`` or ``brx_fast.lib`` under the chip's constraints
   * - Time the chip flat with the block's netlist
     - ``brx.v`` with ``brx_CORNER.spef``, under the chip's constraints;
       the hand-off files' port delays do not apply
   * - Budget the chip's side of each port
     - the port budget table above

The views check (``make views-check GRADE=brx`` or ``GRADE=brx_125``)
times the block from the delivered netlist, SPEF and the grade's files
alone, in both modes at both corners, and holds the worst slack of each
interface group to the one that the block's own constraints give, within
1 ps. On the candidate run it passed 134 of 134 comparisons at each grade.

Undetected errors
-----------------

The last 16 bits of the K-bit block are a CRC-16 over the others (x^16 +
x^12 + x^5 + 1, initial value 0), so K includes the CRC. The decoder tests
the block at the end of every code-2 half and stops at the first pass or
at the iteration limit N (1 to 15, 4 after reset), and the status word
gives the result and the iterations run (*Interface of the brx block*,
*Status word and output order*). A pass means that one of up to N decoded
words divides by the generator, not that it is the word sent.

The generator is x + 1 times a primitive polynomial of degree 15 (period
32,767). It detects every error pattern of odd weight, every pair of
errors in a block of up to 960 bits and every burst of 16 bits or fewer.
The lightest patterns that pass have four errors, and one weight-4 pattern
in 32,500 passes at K = 960. A block whose errors fall at random, as after
a failed turbo decoding, passes one test with a probability of 2^-16 (1.5
x 10^-5). A burst that never decodes is tested N times, nearly always on a
new word, so it passes wrongly with a probability of up to N x 2^-16 (6.1
x 10^-5 at N = 4). A burst that decodes at iteration n has also had n - 1
tests of a wrong word. Wrong passes are thus about 2^-16 times the
iterations run less the passes, a figure the system can count from its
status words. The table gives computed estimates at the full-load rate
(5,173 bursts a second, *Specification of the brx burst receiver*,
*Throughput*), N = 4 and two iterations for a burst that passes. Several
thousand wrong blocks a day can thus leave with outcome 1, and the rate
hardly falls with the block error rate.

============  ==============  ==============  ==============  =========
Block errors  Failed bursts   Wrong passes/s  Wrong passes/s  One wrong
              per second      from failures   from decodes    pass every
============  ==============  ==============  ==============  =========
10%           517             0.032           0.071           9.7 s
1%            52              0.0032          0.078           12 s
============  ==============  ==============  ==============  =========

The bin study of commit c54d334 (*Detector bin choice at threshold*)
decoded 6,000 bursts in two arms at limit 8. Of the 12,000 decodes 1,777
failed and three passed with wrong bits (16-APSK, one at K = 960 and 6.8
dB with frequency and rate both midway, two at K = 800 and the centre). In
the bin study of release 1.1's release run (commit c6c5eb0) a burst of
that K = 960 cell passed with 166 bit errors. That run's log is not kept,
so the figure is not checked again here. The run has the same bursts and
noise, so it may be the same burst. The expected counts below are
computed, the middle row with the tests per decode of a model run at
commit fc6859b (800 bursts from the generator of *Doppler-rate reach of
the estimator*, decoded on the nearest bin, eight different words in 126
of 128 failed blocks, and no wrong pass in 2,888 tests of a wrong word).

==================================================  ======  ========  ============
Basis                                               Tests   Expected  P(3 or more)
==================================================  ======  ========  ============
Failed decodes only (1,777 x 8)                     14,216  0.22      0.14%
Failed decodes and earlier tests of decoded bursts  41,376  0.63      2.6%
Ceiling, eight wrong tests in each of 12,000        96,000  1.46      18%
Observed at commit c54d334                                  3
==================================================  ======  ========  ============

Three is more than random errors give on the failed decodes alone, and
within the ceiling. The passes are not independent, since both arms give
the same decisions on the same hypothesis (the two K = 800 passes may be
one burst) and the positions of a row share bursts and noise. The study
cannot show that wrong words pass more often than 2^-16, and the system
should plan with the computed rate.

Because the CRC starts from 0, the all-zero block passes, and the decoder
decides 0 on a zero LLR. With both thresholds at their reset value of 0
the model decodes a slot of zero samples as a pass after one iteration,
with every bit 0 and an SNR estimate of 0, so the thresholds must be set
before traffic. The system can guard against wrong passes as follows:

- A check of its own inside the K bits, such as a 32-bit CRC or the
  higher layer's authentication. Each further check bit halves the rate.
- Less trust in a pass that took many iterations. A wrong word passes any
  test alike, while a burst that needs the limit is close to failing.
- Less trust in a pass with a low SNR estimate (status bits [31:24]). The
  estimate is a pilot coherence ratio, so its threshold must come from the
  system's own tests.

Known limits
------------

- The estimator follows a residual frequency of 1/32 cycle per symbol and
  a residual Doppler rate of only 2 x 2^-24 cycle per symbol squared
  beside the detector's choice. The search-grid packet refuses a frequency
  step over 1/16 cycle per symbol and a rate span over 2 x 2^-24, so the
  grid has in practice one rate bin, which must be set from the predicted
  Doppler rate (see the interface). The detector's own choice at the
  decoding threshold loses no more than the nearest bin since ECO 1 (*Detector
  bin choice at threshold*). Release 1.0 itself picks late timing offsets on
  some 16-APSK bursts near threshold and loses them.
- The Liberty views hold the 5% on-chip variation in their setup and hold
  checks but not in their clock-to-output and clock tree arcs: the chip
  applies its derate to those arcs only. The hold table of the sample
  inputs reads up to 7 ps pessimistic at the slow corner (*Hand-off
  views*).
- Bursts use the block's own pilot layout: the 32-symbol preamble and four
  8-symbol blocks among the data (see the interface). 16-APSK bursts near
  their decoding threshold lose a fraction of a dB against a pair of
  32-symbol pilot blocks on the grid (*Pilot blocks and off-grid bursts*).
- The permutation table must hold a permutation of 0 to K-1 in its first K
  entries before any burst is decoded. It is not checked.
- A reset can lose up to three permutation entries: those of a payload
  word taken at E1 or E2 and the second entry of the word before (see the
  interface's Reset section).
- The block enters reset two rising edges after ``rst_core_n`` falls, and
  only with ``clk_core`` running. Until the first reset after power-up its
  ports are undefined.
- The SRAM share of the power figures rests on the kit's typical macro
  model and is an estimate.
- At 100 MHz the idle window keeps only 0.056 mW of release 3.1's budget
  of 1.48 mW (*Power figures*), because the tree builder sizes the
  always-on tree against the 8 ns timing of the one layout (*Implementation*,
  *Closure at 125 MHz*).
- At 125 MHz the worst setup path is an SRAM read, capture bank 1's macro
  output into its ``read_data`` register, at +0.102 ns at the slow corner.
  The macros' clock-to-output takes about 7.5 ns of the 8 ns, so the reads
  close only on the SRAM clock lead and the read registers' late clock
  (*Clock*).
- Sign-off leaves the kit's extra DRC rules out at this size, as a release
  does. They were run apart on release 1.1's layouts, with and without
  ECO 1, and on those of releases 2.0, 3.0, 3.1, 4.0 and 4.1, and found nothing
  (*The kit's extra DRC rules*).
