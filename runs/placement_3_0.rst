Placement of release 3.0
========================

Release 2.0's netlist filled the outline frozen at RTL freeze to only 47.0%
at the floorplan, since the area recovery had taken 18% of the standard
cell area out. Release 3.0 puts the same netlist on an outline sized as the
specification's floorplan section derives it: 972,963 um2 of cells after
scan, 20,554 um2 of spare cells and 659,570 um2 of macros at 53% give 370
rows and 4,647 sites, a core of 2,230.56 x 1,398.60 um and a die of
2,250.72 x 1,421.28 um. Every other setting of the floorplan stays, because
the script finds every position from the core's edges.

Outline and pins
----------------

The first run (commit 31c7158) took the flow to GDS and views on the new
outline, with the pins derived from release 2.0's table by ``make
pin-table``. The floorplan stage reports the outline at 53.0%:

.. code-block:: text

   floorplan: cells 972963 um2 after scan, spare cells 20554 um2, macros 659569 um2,
   core 2230.56 x 1398.60 um, die 2250.72 x 1421.28 um, utilization 53.0%

The floorplan check passed on that run and failed on release 2.0's
floorplan DEF, the outline sized from the larger netlist, beside the same
placement:

.. code-block:: text

   FAIL  die [0.0, 0.0, 2376.48, 1496.88] um, frozen outline [0.0, 0.0, 2250.72, 1421.28]
   FAIL  utilization at the floorplan 47.6% with the spare cells (sized at 53.0%)

``make lef-compare`` passed on the run's LEF (246 signal pins, 0
differences) and failed on a copy with ``s_axis_tdata[5]`` moved one track
east, and on a copy with ``s_axis_tdata[5]`` and ``s_axis_tdata[21]``
swapped in both the LEF and the table, which only the order check sees:

.. code-block:: text

   FAIL pin s_axis_tdata[5] at Metal2 (1279.200, 0.360) size 0.200 x 0.720, table Metal2 (1278.720, 0.360) size 0.200 x 0.720
   FAIL south edge: 48 pins, reference 48, order differs from place 36 (s_axis_tdata[21] against s_axis_tdata[5])

Where the units land
--------------------

The units picture (``doc/units.png``) keeps release 2.0's arrangement. The
SISO still fills the north half of the band, now 75.6 um lower, and runs
east to x = 1,789 um, and the lanes, the estimator and the input unit keep
their places around the south pin gap. The room that the smaller die took
away was mostly the empty north-east corner, and what is left of it stays
empty. The placed wire fell from 2.966 m to 2.914 m, and setup improved at
every stage:

========================  ==============  ==============
Figure                    Release 2.0     Run of 31c7158
========================  ==============  ==============
Die (um2)                 3,557,305       3,198,903
Utilization, floorplan    47.0%           53.0%
Utilization, placed       48.5%           54.0%
Utilization, final        50.0%           55.6%
Setup, placement (ns)     1.374           1.377
Setup, tree (ns)          1.953           2.085
Setup, finish (ns)        1.864           1.913
Setup, sign-off (ns)      1.978           2.009
Hold, sign-off (ns)       0.130           0.129
Wire, sign-off (m)        2.966           2.914
Power, full load (mW)     25.19           25.21
SRAM leads, routed (ns)   0.447 to 0.514  0.429 to 0.478
Wiring rings              0               2
Router markers            0               0
========================  ==============  ==============

The worst setup path stays in the soft demapper. A smaller die lost no
setup because the paths that bind lie inside units, and the crossing of the
through-bus is shorter by 125.76 um.

SRAM clock leads
----------------

The routed leads lie 0.003 to 0.027 ns above the tree stage's estimates
(``u_capture_bank1`` 0.451 ns estimated, 0.478 ns routed), which is the
shift that left release 2.0's capture bank 1 at 0.514 ns. The review of
the floorplan (finding 29) showed that a gate moves in steps of 0.1 to
0.4 ns, wider than the first run's aim of 0.42 to 0.48 ns, so that aim could
make the tree stage swing or stop. Commit 90a85a7 steps a gate inside the
window only when the predicted lead comes nearer 0.45 ns. A first version
of that rule, which also held a gate below the window when the step up
overshot, left ``u_capture_bank1`` at 0.332 ns and stopped the stage. The
rule in the commit steps every gate outside the window towards it. On this
placement it gives the same tree as the first run, pass by pass (the routed
DEF is byte for byte the same), with leads of 0.424 to 0.453 ns estimated
and 0.429 to 0.478 ns routed.

Wiring rings
------------

The router's wiring check lists two rings on Metal1 (``net1597`` at
(418.08, 693.42) and ``net4878`` at (1916.64, 493.08)), where release 2.0
had none. They are of the kind recorded in *Wiring rings after routing*: a
second metal path between two points of one net. DRC and LVS pass with
them, and the count is in the run table.

Not checked
-----------

We did not rerun the placement at another density or with regions for the
new outline, since every figure kept or gained against release 2.0. The
two rings were not rerouted.
