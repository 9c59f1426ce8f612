Hand-off views
==============

``make views`` writes the views for chip integration into
``build/brx/views/`` from the signed-off database: the GDS, the LEF
abstract, a Liberty view at the slow and at the fast corner, the netlist,
the parasitics and the SDC of each mode. ``make views-commit`` copies the
LEF and the two Liberty views into ``views/``, and sign-off holds those
copies equal to the rebuilt ones. The figures below come from the layout of
run eco-8 (commit 4e42d15) with the view scripts as they stood at commit
4c843f1 plus the changes of this record, unless a section names another
layout.

Timing views
------------

The first views were written after ``extract_parasitics`` alone. The layout
tool hands an extraction to the timer only through ``write_spef`` and
``read_spef``, and its log said so, so both views were timed without any
wire. Both corners would also have used the nominal extraction, where
sign-off spreads the kit's nominal rules by the capacitance unit of the
SPEF (1.12 at the slow corner, 0.88 at the fast one).

Each corner's session now extracts with the kit's rules, writes the corner's
SPEF with its capacitance unit, reads it back and then writes the view from
the constraints without driving cells. The slow session also keeps the
nominal SPEF (``brx.spef``) and writes the abstract. The via resistances of
the database were already the kit's 20, 4 and 2.2 ohm a cut, so the wire
values of the platform were dropped from the script, since they only serve
estimates. Two rebuilds, at 4 and at 8 threads, gave byte-equal views.

The insertion delay is the view's clock tree path at zero clock slew, the
clock-to-output range runs from the earliest early arc to the latest late
arc over the 125 outputs at the least load, and the mean is the mean
register clock arrival behind the pin, which each view's header states
because the port budgets count from it.

===========================  ==============  ==============  ==============  ==============
Figure (ns)                  Slow, before    Slow            Fast, before    Fast
===========================  ==============  ==============  ==============  ==============
insertion delay, min         0.714           1.229           0.314           0.562
insertion delay, max         1.254           1.894           0.546           0.832
mean register arrival                        1.772                           0.769
clock-to-output              1.540 - 3.122   2.350 - 4.517   0.665 - 1.333   1.016 - 1.853
===========================  ==============  ==============  ==============  ==============

The fast view is the fast corner's throughout: its insertion delay is 0.44
times the slow one and its longest clock-to-output 0.41 times. By
interface, the clock-to-output of ``m_axis_*`` is 2.558 to 2.996 ns slow and
1.068 to 1.216 ns fast, that of ``cmd_out_*`` 2.350 to 2.725 ns and 1.016 to
1.166 ns. ``s_axis_tready`` is the latest output (4.517 ns slow), through
the reset synchronizer's stage and its buffer chain.

We wrote one view with the constraints' 5% derates and one with them set to
1. Only the setup, hold, pulse width and period groups changed, so the
views' checks hold the on-chip variation and their clock-to-output and
clock tree arcs do not. The chip applies its own derate to those arcs, and
must not apply it to the checks a second time.

LEF abstract
------------

The abstract is the layout tool's, rewritten by ``flow/abstract_antenna.py``.
The outline is 2,376.48 x 1,496.88 um, class BLOCK. Every signal pin lies on
its edge:

=====  ====  =======  ========================================================
Edge   Pins  Layer    Ports
=====  ====  =======  ========================================================
west   73    Metal3   ``cmd_in_*``
east   73    Metal3   ``cmd_out_*``
south  48    Metal2   ``s_axis_*``, ``clk_core``, ``rst_core_n``, ``scan_en``,
                      ``test_mode``, ``scan_in``
north  52    Metal2   ``m_axis_*``, ``scan_out``
=====  ====  =======  ========================================================

``VDD`` (USE POWER) and ``VSS`` (USE GROUND) are the 82 TopMetal1 stripes
of the grid, 41 a net, 4 um wide at a 60 um pitch. The 82 stripes of the
DEF's special nets equal these pin shapes, so TopMetal1 holds nothing else
of the block, and its full-outline obstruction, which covered the supply
pins, was taken out. Metal1 to Metal5 are obstructed over the whole outline
and TopMetal2 is free.

The script reads the routed DEF and the cells' and SRAMs' LEF. An input
pin's ANTENNAGATEAREA is the sum over the gate pins on its net inside the
block, an output pin's ANTENNADIFFAREA that of its driver, each with the
highest layer of the net's wiring, from which the whole area hangs on the
pin.

=============================  ======  ================================================
Antenna figure                 Pins    Values
=============================  ======  ================================================
gate area, inputs              121     0.1092 um2 (73), 0.1807 (44), 0.3146 (2),
                                       0.7254 (``s_axis_tvalid``), 1.4508 (``clk_core``)
gate area layer                121     Metal2 25, Metal3 82, Metal4 10, Metal5 4
diffusion area, outputs        125     0.6324 um2 (69), 0.7086 (54), 0.6772 (2)
diffusion area, input diode    1       2.0154 um2 on ``cmd_in_data[11]``
=============================  ======  ================================================

The stock writer of this layout tool turned out to write gate and
diffusion areas too, and its figures equal the script's on every pin, value
and layer alike. Its partial metal areas and cumulative ratios stay in the
file. We compared one of them by hand: ``s_axis_tvalid`` has 1.594 um2 on
Metal3, and its Metal3 wire in the DEF is 7.68 um long and 0.2 um wide,
1.58 um2 with its end extensions.
OpenROAD's LEF reader reads the file without a warning: 248 pins, 121 with
a gate antenna model, obstructions on Metal1 to Metal5.

Views check
-----------

``make views-check`` (part of ``make checks``) times ``tests/views_top.v``,
a wrapper with one brx, in OpenSTA from the Liberty view of each corner. The
outside delays are the budgets of the functional constraints (4.5 ns on the
sample interface, 4.0 ns on the decoded output, 5.0 ns each way on the
through-bus, 4.5 and 4.0 ns on the scan ends) with the 10 ns clock, 0.3 and
0.05 ns of uncertainty, the same loads and derates. The block's own run
times the routed netlist with the corner's SPEF and the block's constraints,
one corner a session, and both report the worst setup and hold slack of
each group.

The budgets count from the clock at the block's reference register. The
block's run reports that register's early and late arrival, and the
wrapper's outside delays start from them, the late one for setup and the
early one for hold, as OpenSTA reads a reference pin on inputs and outputs
alike. The layout tool reads it otherwise at outputs (setup against the
early arrival, with pessimism removal), which put our first block figures of
the output groups about 0.14 ns below OpenSTA's, so the block's run uses
OpenSTA, as sign-off does.

The check runs twice. With the constraints' ``sg13g2_buf_4`` on every input
("driven", the block's own constraints), the views read 4 to 8 ps off the
block, every group in the same direction: the views' clock reaches the
block later. With ideal inputs on both sides ("ideal", the constraints as
the views were written) they agree within 1.7 ps. The difference lies in the
inputs' drivers. The chip's timer sees an input net of the view as a lumped
load, and the net inside the view as driven by an ideal ramp, where the
block's own timing drives the net's resistance. At the clock pin this moves
every clock arrival inside the view by the same few ps. The limit is 5 ps
for the ideal case and 10 ps for the driven one. Figures are slacks in ns,
and the differences are views minus block.

===============  ======  =====  ======  ======  =========  ===========  ===========  =========
Group            Corner  Check  Block   Views   Diff (ps)  Block ideal  Views ideal  Diff (ps)
===============  ======  =====  ======  ======  =========  ===========  ===========  =========
sample in        slow    setup  2.5110  2.5171  +6.1       2.5419       2.5425       +0.6
sample in        slow    hold   0.3993  0.3933  -6.0       0.3805       0.3803       -0.2
s_axis_tready    slow    setup  2.2473  2.2407  -6.6       2.2473       2.2470       -0.3
s_axis_tready    slow    hold   0.8558  0.8617  +5.9       0.8558       0.8560       +0.2
decoded out      slow    setup  4.3341  4.3262  -7.9       4.3341       4.3325       -1.6
decoded out      slow    hold   0.7578  0.7640  +6.2       0.7578       0.7583       +0.5
m_axis_tready    slow    setup  2.7373  2.7433  +6.0       2.7765       2.7769       +0.4
m_axis_tready    slow    hold   0.7558  0.7489  -6.9       0.7456       0.7449       -0.7
through-bus in   slow    setup  3.3274  3.3332  +5.8       3.3693       3.3698       +0.5
through-bus in   slow    hold   0.6456  0.6392  -6.4       0.6232       0.6227       -0.5
through-bus out  slow    setup  3.5749  3.5675  -7.4       3.5749       3.5737       -1.2
through-bus out  slow    hold   0.6090  0.6147  +5.7       0.6090       0.6090       +0.0
scan_in          slow    setup  3.8077  3.8139  +6.2       3.8439       3.8445       +0.6
scan_in          slow    hold   0.2837  0.2774  -6.3       0.2752       0.2751       -0.1
scan_out         slow    setup  3.8508  3.8435  -7.3       3.8508       3.8497       -1.1
scan_out         slow    hold   0.7969  0.8029  +6.0       0.7969       0.7972       +0.3
sample in        fast    setup  4.1177  4.1200  +2.3       4.1347       4.1333       -1.4
sample in        fast    hold   0.1343  0.1301  -4.2       0.1272       0.1271       -0.1
s_axis_tready    fast    setup  4.0335  4.0282  -5.3       4.0335       4.0323       -1.2
s_axis_tready    fast    hold   0.2971  0.3007  +3.6       0.2971       0.2970       -0.1
decoded out      fast    setup  5.1980  5.1932  -4.8       5.1980       5.1973       -0.7
decoded out      fast    hold   0.2589  0.2626  +3.7       0.2589       0.2590       +0.1
m_axis_tready    fast    setup  4.5603  4.5641  +3.8       4.5736       4.5734       -0.2
m_axis_tready    fast    hold   0.2350  0.2304  -4.6       0.2313       0.2312       -0.1
through-bus in   fast    setup  4.1795  4.1835  +4.0       4.1934       4.1935       +0.1
through-bus in   fast    hold   0.1996  0.1951  -4.5       0.1936       0.1934       -0.2
through-bus out  fast    setup  4.2287  4.2229  -5.8       4.2287       4.2270       -1.7
through-bus out  fast    hold   0.2298  0.2335  +3.7       0.2298       0.2298       +0.0
scan_in          fast    setup  4.7266  4.7310  +4.4       4.7372       4.7376       +0.4
scan_in          fast    hold   0.0573  0.0526  -4.7       0.0551       0.0549       -0.2
scan_out         fast    setup  5.0320  5.0274  -4.6       5.0320       5.0314       -0.6
scan_out         fast    hold   0.2853  0.2892  +3.9       0.2853       0.2855       +0.2
===============  ======  =====  ======  ======  =========  ===========  ===========  =========

.. code-block:: text

   views check: min_clock_tree_path 1.229 ns slow, 0.562 ns fast
   views check: max_clock_tree_path 1.894 ns slow, 0.832 ns fast
   views check: clock_to_output 4.517 ns slow, 1.853 ns fast
   views check: 64 passed, 0 failed

Seen to fail
------------

With the fast view in place of the slow one
(``make views-check VIEW_LIB_SLOW=build/brx/views/brx_fast.lib``) the check
stops at its first test, which wants the fast view faster than the slow one:

.. code-block:: text

   views check: min_clock_tree_path 0.562 ns slow, 0.562 ns fast
   views check: the fast view's min_clock_tree_path is not below the slow view's

Before that test was added, the same swap went through the timing
comparison, where all 32 slow-corner rows failed, by 0.16 to 2.86 ns (the
fast rows passed). Four lines of it:

.. code-block:: text

   ideal   slow    through_in     setup  3.3693      3.1406      -228.7     5      MISS
   ideal   slow    sample_ready   hold   0.8558      -0.6557     -1511.5    5      MISS
   driven  slow    scan_out       setup  3.8508      6.1032      +2252.4    10     MISS
   driven  slow    decoded_data   hold   0.7578      -0.7108     -1468.6    10     MISS
   views check: 32 passed, 32 failed

The views as the earlier script wrote them, without wires and with nominal
capacitance at both corners, pass the first test and fail all 64 rows, the
output holds by up to 1.0 ns:

.. code-block:: text

   driven  slow    decoded_data   hold   0.7578      -0.2566     -1014.4    10     MISS
   ideal   fast    through_out    hold   0.2298      -0.0632     -293.0     5      MISS
   views check: 0 passed, 64 failed

A view that is missing stops the check before any run
(``views check: no build/brx/views/brx_typ.lib``), as does a session that
ends with an error, a group without a path or a line that does not parse.

Not checked
-----------

The sign-off command was not run, so its comparison of the committed views
with the rebuilt ones has not been seen. The abstract was not used in a
chip-level route or antenna repair, and the GDS was not compared with it.
The views are of the functional mode only: shift-mode timing, the reset
input's 5 ns bound (a maximum delay without clock latency, which a Liberty
arc does not carry) and the typical corner have no view. The check covers
the interface groups, not the reset, ``scan_en`` or ``test_mode``. The slow
and fast sessions extracted one metal piece and two couplings apart, which
moves nothing visible.

Layout with the grid check
--------------------------

On the layout of the RTL with the search-grid check (commit 6a09c71) and
the finish and ECO stages that read their extraction back (commit
cc03511), the ideal case read one group 7.4 ps below the block, beyond the
5 ps limit: hold of the sample inputs at the slow corner (0.3866 against
0.3940 ns). Every sample input shows the same offset, so we traced
``s_axis_tuser``. The block's own path gives an effective hold requirement
of 0.978 ns at the pin, and the view's hold table for that pin gives 0.985
ns at the first slew index. The timing model takes the constraint at its
characterized slews and loads, and is 7 ps pessimistic there. At the fast
corner the same group agrees within 0.2 ps.

A view that reads lower than the block only costs the chip margin, where
one that reads higher hides misses. The check therefore keeps its limits of
5 ps (ideal) and 10 ps (driven) in both directions, and also accepts a view
up to 15 ps below the block, which it marks "lower":

.. code-block:: text

   ideal   slow    sample_data    hold   0.3940      0.3866      -7.4       +-5, -15   lower
   driven  slow    sample_data    hold   0.4066      0.3932      -13.4      +-10, -15  lower
   views check: 64 passed, 0 failed

On this layout the views give an insertion delay of 0.990 to 1.788 ns slow
and 0.439 to 0.781 ns fast, and a latest clock-to-output of 3.983 ns slow
and 1.632 ns fast.

Hand-off constraints
--------------------

Up to release 1.0 the SDCs that ``make views`` delivered were copies of
``constraints/`` without the driving cells. They sourced the sign-off
command's SDC procedures to find the reference register of the port
budgets, which a chip flow does not have. ``flow/handoff_sdc.tcl`` now
writes one SDC a mode and corner in an OpenSTA session of its own, from the
delivered netlist and that corner's SPEF, with every port delay as a
number. The layout tool was not used for this step, because it reads an
output delay with a reference pin against the other clock arrival (see
the layout with the grid check above).

To find the arithmetic we timed one input and one output path with the
reference pin at the slow corner and read the clock arrivals that the
timer used. The input's external delay of 4.5 ns ended at 6.1636 ns for
setup and 1.5052 ns for hold, and the output's required time was taken
from the same two arrivals. The reference register's clock arrives 1.5052
ns early and 1.6636 ns late there. Each file therefore gives an input's
``-max`` delay as budget plus the late arrival and its ``-min`` delay as
budget plus the early one, and an output's as budget minus them.

=====  ======  =================================================  ================
Mode   Corner  Reference register                                 Early, late (ns)
=====  ======  =================================================  ================
func   slow    ``u_siso_decoder.u_branch_buffer.oldest[23][37]``  1.5052, 1.6636
func   fast    ``u_sample_input.start_snapshot1[114]``            0.6515, 0.7201
shift  slow    ``u_siso_decoder.u_branch_buffer.oldest[23][37]``  1.5052, 1.6636
shift  fast    ``u_sample_input.start_snapshot1[114]``            0.6515, 0.7201
=====  ======  =================================================  ================

The views check times the block from the delivered netlist, SPEF and these
four files alone, with no helper loaded (the session fails if one is), and
holds each interface group's worst setup and hold slack to that of the
block's own constraints within 1 ps. The reset input is a group here, since
it has a budget in shift mode. On the layout of the 1.1 build all 70 slacks
agreed within 0.1 ps, and the views check passed 134 items.

With one budget of a copy raised by 0.1 ns (the through-bus inputs' ``-max``
at the slow corner, 6.6636 to 6.7636 ns) the check failed:

.. code-block:: text

   hand-off func   slow    through_in     setup  3.1305      3.0305      -100.0     +-1        MISS
   views check: 133 passed, 1 failed

The numbers belong to one layout. ``make views`` writes them anew from each
routed block, and the views check holds them to it.

Release 2.0: the clock root and the LEF comparison
--------------------------------------------------

The first layout of release 2.0 (commit 6ee62bc) failed the views check on
two of 134 items, both with the clock and inputs driven by
``sg13g2_buf_4``:

.. code-block:: text

   driven          slow    sample_data    hold   0.4525      0.4365      -16.0      +-10, -15  MISS
   driven          slow    decoded_data   hold   0.7062      0.7163      +10.1      +-10, -15  MISS
   views check: 132 passed, 2 failed

Every item with ideal inputs agreed within 5 ps, so the Liberty tables
themselves were right, and only the driven clock was followed poorly. The
tree builder had put its root buffer 490 um from the ``clk_core`` pin
(release 1.0: 194 um), so the port drove a long wire, whose delay with a
driven input the timing model takes from one input slew table. The pin's
Metal4 area in the LEF had grown from 2.6 to 70.6 um2. The tree stage now
moves the root buffer to the pin before the SRAM clocks are set (commit
14492db). The next layout passed all 134 items (largest difference 3.4 ps
with driven inputs, 1.2 ps with ideal ones), and sign-off's setup and hold
moved from +1.961 / +0.133 ns to +1.978 / +0.130 ns.

``make lef-compare`` holds the built LEF's size, pin names, directions and
port shapes to the LEF of release 1.1's commit, antenna figures aside. It
passed on release 1.1's delivered LEF and on release 2.0's, and failed on a
copy with ``cmd_in_data[0]`` moved up one track:

.. code-block:: text

   FAIL pin cmd_in_data[0] shapes [('Metal3', ('0.000', '857.120', '0.720', '857.320'))], reference [('Metal3', ('0.000', '856.700', '0.720', '856.900'))]
   lef_compare: size 2376.48 x 1496.88, 248 pins, 328 shapes; 1 differences

Release 3.0: new outline and pins
---------------------------------

Release 3.0's views come from the layout on the smaller outline (run of
commit 31c7158, equal to the release's). The views check passed all 134
items, with differences of at most 4.3 ps with driven inputs and 2.4 ps
with ideal ones. The insertion delay reads 1.372 to 1.957 ns at the slow
corner and 0.600 to 0.853 ns at the fast one (release 2.0: 1.330 to 1.949
and 0.592 to 0.834 ns).

The pins now differ from release 2.0's by design, so ``make lef-compare``
holds the built LEF to the frozen outline and to the pin table (layer,
centre and size of each of the 246 signal pins), and each edge's pin
order, pin layers and every pin's direction to release 2.0's LEF. It
passed on the release's LEF and failed on a copy with one pin moved a
track and on one with two pins swapped in both the LEF and the table
(*Placement of release 3.0*).
