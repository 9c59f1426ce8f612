Implementation
==============

The block is laid out flat: one core with two rows of SRAM macros along its
south and north edges and a central band, free of macros across the whole
width, that holds the logic and carries the through-bus from west to east.
Every size below follows from the synthesized netlist, so the floorplan
script derives it at each run instead of taking it from this page. The
figures in the examples use the plan's estimate of 680,000 um2 of standard
cells after scan.

Floorplan
---------

Core size
~~~~~~~~~

The core holds the standard cells as they will be after the scan swap, the
spare cells and the six macros at 53% utilization, with a 1.6:1 aspect ratio
and the long side west to east:

.. code-block:: text

   core area   = (cell area after scan + spare cells + macro area) / 0.53
   core height = sqrt(core area / 1.6), up to whole rows (3.78 um)
   core width  = core area / core height, up to whole sites (0.48 um)

The macros take 659,570 um2 (three 1024x32 at 416.64 x 336.46 um, three
1024x16 at 236.80 x 336.46 um). With the planned cell area the core is
(680,000 + 659,570) / 0.53 = 2.53 mm2, about 1,258 um high, which is 333
rows, and 2,008 um wide. The die adds 10.08 um (21 sites) at the west and
east and 11.34 um (3 rows) at the south and north, as room for the pins'
wires.

The floorplan counts each flop at the area of its scan twin, since the swap
follows right after, and the spare cells from their group's contents, since
placement adds them, so the 53% holds for what is placed. Port buffers, the
scan enable tree and repair add about one point by the end of placement.

Macro rows
~~~~~~~~~~

Every macro has its pins along one edge, and both rows turn them towards the
band. The rows stand flush with the core edges, 40 um apart.

=====  ===========  ========================================================
Row    Orientation  West to east
=====  ===========  ========================================================
South  MX, pins up  ``u_feedback_bank``, ``u_capture_bank0``, pin gap,
                    ``u_capture_bank1`` (flush with the east edge)
North  R0, pins     ``u_permutation_table``, ``u_extrinsic_bank0``,
       down         ``u_extrinsic_bank1``, then the north pins
=====  ===========  ========================================================

The band between the rows is the core height less two macro heights,
1,258 - 2 x 336.46 = 585 um in the example. The south pin gap is the core
width less the three wide macros and one channel, 2,008 - 1,290 = 718 um,
so the capture banks and the input unit sit around the sample pins.

Each macro keeps a hard placement blockage 10 um wide all round (its halo),
and the 20 um left of each 40 um channel between neighbours is a soft
blockage, so that repair buffers may go there but logic does not crowd the
channel mouths. Rows are cut 10 um from every macro.

Pins
~~~~

Pins stand on Metal2 (south and north) and Metal3 (west and east), two
tracks apart at least. Each interface was given a stretch of its edge, and
the pin placer chose the positions within it for release 1.0, which
releases 1.1 and 2.0 kept (*Pins frozen at release 1.0* in ``runs/``). The
floorplan places every port from ``flow/brx_pins.csv`` and stops on a port
without a row or a row without a port, and the floorplan check holds each
placed pin to the table, so no later netlist moves a pin under the chip.

For release 3.0, ``make pin-table`` derives the table from release 2.0's
with ``flow/pin_table.py``. Every pin keeps its edge, layer, size and place
in the order along its edge. West and east pins move 37.8 um south with the
middle of the band, north pins move down with the north edge and keep their
x, and south pins keep their x except ``scan_in[7:6]``, which move west with
capture bank 1 by 125.76 um. Each move is a whole number of tracks (90 on
Metal3, 262 on Metal2). The script stops if a pin would leave its stretch or
change places with a neighbour, and ``make lef-compare`` holds the built
LEF to the table and to release 2.0's order and layers on each edge.

=====  ============================================  ====================================
Edge   Ports                                         Stretch
=====  ============================================  ====================================
West   ``cmd_in_data``, ``cmd_in_valid``             the band
East   ``cmd_out_data``, ``cmd_out_valid``           the band
South  ``s_axis_*``, ``rst_core_n``, ``scan_en``,    the gap between the capture banks
       ``test_mode``, ``scan_in``
South  ``clk_core``                                  in that gap (x 1,416.48)
North  ``m_axis_*``, ``scan_out``                    east of ``u_extrinsic_bank1``
=====  ============================================  ====================================

Command pipe regions
~~~~~~~~~~~~~~~~~~~~

The first register stage of the through-bus (73 flops) is held in a region
40 um wide at the west edge of the band and the second stage in one at the
east edge. Each port then has a short wire to its flop, and the whole period
is spent on the crossing between the stages, which runs in the band on
Metal3 beside the logic. The regions are inclusive, so other cells may use
the room that the flops leave.

Release 3.0 outline
~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 2.0 kept the outline sized at RTL freeze, 2,376.48 x
1,496.88 um. After the area recovery, release 2.0's cells filled it to only
47.0% at the floorplan. Release 3.0 is the same netlist on an outline sized
by the rule above: 972,963 um2 of cells after scan, 20,554 um2 of spare
cells and 659,570 um2 of macros give a core of 2,230.56 x 1,398.60 um and a
die of 2,250.72 x 1,421.28 um, at 53.0% (the specification's floorplan
section has the arithmetic). The macro rows, halos, channels and command
pipe regions are placed by the same script, which finds every position from
the core's edges, so only the outline and the pin table changed. The west
south-west macros keep their places, capture bank 1 moves west with the
east edge and the north row moves 75.6 um south with the north edge. The
width comes out of the east end, where release 2.0's placement had left
room, and the height out of the whole band (*Placement of release 3.0* in
``runs/`` has the pictures and figures).

Track grid
~~~~~~~~~~

Metal1 to Metal5 carry tracks at 0.48 um in x and 0.42 um in y, the cells'
own grid, which the platform's default tracks miss. TopMetal1 and TopMetal2
keep the kit's pitches (2.28 um and 4.0 um). Signals and clocks route on
Metal2 to Metal5, with Metal1 for pin access.

Power grid
----------

==========  ============  ======================================================
Layer       Direction     Shapes
==========  ============  ======================================================
Metal1      horizontal    rails on every row, 0.44 um
Metal5      horizontal    over each SRAM: 2.2 um stripes at a 20 um pitch,
                          crossing its Metal4 bars VDD!, VDDARRAY! and VSS!
TopMetal1   vertical      4.0 um stripes at a 60 um pitch, VDD and VSS 30 um
                          apart, 74 of them centred in the core (the outer
                          ones 20.28 um from its edges); these are the
                          block's supply pins
TopMetal2   none          left to the chip
==========  ============  ======================================================

The rails join TopMetal1 through via stacks at every crossing. Metal5
stripes over the standard cells were dropped because they run parallel to
the rails and cannot join them (the grid builder refused the channels
between them); over the macros they are the only way to the Metal4 bars.
Both SRAM supplies, VDD! and VDDARRAY!, are on VDD. The power stage checks
that every supply pin is on its net and that every grid shape connects.

A rough budget shows the rails are not the risk: with about 75 mW/mm2 in the
cells, a rail shared by two rows carries some 0.47 uA per um, and a 60 um
span fed from both ends drops about 0.07 mV. The drop that sign-off reports will come from
the vias and the macros' own supply.

Clock plan
----------

This is the plan that the later stages build; placement here runs with an
ideal clock. ``clk_core`` enters in the south pin gap, between the capture
banks, and the tree grows from there into the band. Unit clock
gates in the RTL and the gates that synthesis infers sit under the tree, and
the command pipe's flops hang on ungated branches. The SRAM clock pins are to
be clocked 0.4 to 0.5 ns ahead of the registers around them, which widens
the read window and adds to the hold margin at the macros' inputs. Port budgets count from
the mean clock arrival at the registers, so the constraints are read again
once the tree exists.

Scan
----

Every flop is swapped for its scan twin right after the floorplan, before
the power grid, because the swap fails on a database that has one:

===================  ====================
Flop                 Scan twin
===================  ====================
``sg13g2_dfrbpq_1``  ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``  ``sg13g2_sdfrbpq_2``
``sg13g2_dfrbp_1``   ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``   ``sg13g2_sdfrbp_2``
===================  ====================

Every scan enable, including the test enable of every clock gate, is tied to
``scan_en``. Synthesis leaves the test enable of its own gates tied low, and
the swap moves them over.

After the first global placement the flops are stitched into eight chains by
location. They are sorted west to east and cut into eight columns of equal
count, so chain lengths differ by one flop at most. Each column runs from
south to north in bands of four rows, snaking east and west, from
``scan_in[i]`` on the south edge to ``scan_out[i]`` on the north edge. A
chain never ends on the first stage of the reset synchronizer. ``scan_en``
gets a buffer at its port and a buffer tree from the electrical repair, which
holds each net to the library's fan-out of eight.

Constraints
-----------

``constraints/brx_func.sdc`` and ``constraints/brx_shift.sdc`` hold the two
modes. The functional period is read from ``CORE_PERIOD_NS``, which the
Makefile sets to 8.0 ns for synthesis and layout and which each grade's
sign-off configuration, own checks and hand-off constraints set to 10 ns
(``brx``) or 8.0 ns (``brx_125``). Both modes have 0.3 ns setup and 0.05 ns hold uncertainty,
5% early and late derates on cells and nets, ``sg13g2_buf_4`` drivers and
15 fF loads (25 fF on ``cmd_out_*``) at both grades. Port delays use the
sign-off helper's ``at_mean_arrival``, which gives the clock edge before
the tree and a reference pin after it, and they are the same in ns at both
periods.

=====================  ==========================  =====================
Ports                  Functional (10 or 8.0 ns)   Shift (40 ns)
=====================  ==========================  =====================
``s_axis_*``           4.5 ns in and out           10 ns
``m_axis_*``           4.0 ns in and out           10 ns
``cmd_in_*``           5.0 ns                      10 ns
``cmd_out_*``          5.0 ns                      10 ns
``scan_in``            4.5 ns                      10 ns
``scan_out``           4.0 ns                      10 ns
``rst_core_n``         5 ns bound, no hold         10 ns
``scan_en``            case 0                      case 1
``test_mode``          case 0                      case 1
=====================  ==========================  =====================

All minimum delays are 0. The scan chains carry functional data too, so
their ports are timed in both modes, to the budget of their edge in
functional mode. The reset may change at any time and reaches only the
synchronizer's first flop, so its only functional exception bounds that
wire and drops its hold check. Every exception and case
analysis has its reason written above it.

Flow
----

========================  ========================  ======================================
Stage                     Make target               Outputs in ``build/brx/``
========================  ========================  ======================================
synthesis                 ``make synth``            ``synth/brx.v``, ``synth/hints/``,
                                                    ``synth/units.rpt``, ``synth/synth.log``
floorplan and scan swap   ``make floorplan``        ``1_floorplan.odb``, ``1_floorplan.def``
power grid                ``make floorplan``        ``2_pdn.odb``, ``2_pdn.def``
placement and stitching   ``make place``            ``3_place.odb``, ``3_place.def``,
                                                    ``3_place.v``, ``3_place.*.rpt``,
                                                    ``3_place.figures``
floorplan check           ``make check-floorplan``
equivalence               ``make equiv-ci``         ``equiv/``
equivalence, final        ``make equiv-final``      ``equiv_final/place/``,
                                                    ``equiv_final/final/``
early sign-off            ``make early``            ``build/signoff/brx.early/``
picture                   ``make picture``          ``brx.png``
========================  ========================  ======================================

``make flow-ci`` runs synthesis through placement and the floorplan check.
It fails on an unconstrained endpoint or an unclocked register (the
placement stage runs ``check_setup``), on a constraint that names nothing
(the stage logs are searched for it), on an illegal placement
(``check_placement``), on a supply pin without a net or a grid shape that
does not connect (the power stage), and on any floorplan or scan rule of
``flow/check_floorplan.py``.

A stage is redone when the content of what it reads changes, not its date.
Each stage has a stamp in ``build/brx/`` that holds one hash over its input
files, the kit's views and the tool versions, and the stamp is rewritten
only when that hash changes. Touching a script reruns nothing, editing
``flow/place.tcl`` reruns only placement, and a floorplan that comes out the
same as before leaves the power grid alone. ``make clean-flow`` starts over.

The tools' own command lines stand in ``tools/`` (see its README). Lanes are
set with ``make LANES=N``, and ``BUILD`` and ``RTL_FILES`` can be given on
the command line to try the flow on another top.

Spare cells
-----------

``flow/spare_cells.tcl`` adds 64 groups of spare cells during placement,
once the logic is legalized and mirrored and the scan chains are stitched.
Each group starts on its point of an 8 x 8 grid over the standard-cell area,
its cells laid out in lines of about 36 um. Every input is tied low from ``sg13g2_tielo`` cells
of eight loads each, the kit's fanout limit, and one ``sg13g2_tiehi`` is
added without loads. All other cells are then locked, so that detailed
placement moves only the spares into free sites near their points, and are
set free again. The logic's placement stays as it would be without spares.
Spare cells and their tie nets are marked dont-touch and locked.

The group's mix follows ECO 1, the one functional change so far. A
metal-only version of its edit would have needed its 98 flops and about 890
gates, mostly ``a22oi_1`` (161), ``inv_1`` (160), ``nand2_1`` (117),
``nor2_1`` (75) and ``o21ai_1`` (69). A group holds two ``inv_1``, two
``nand2_1``, two ``a22oi_1``, one each of ``nor2_1``, ``a21oi_1``,
``o21ai_1``, ``xor2_1``, ``xnor2_1``, ``nand3_1``, ``mux2_1`` and
``a221oi_1``, and two scan flops (``sg13g2_sdfrbpq_1``) held in reset: 896
gates and 128 flops in all, enough for an edit of ECO 1's size.

Placed before legalization, the spares moved the logic, and the lead of
``u_feedback_bank``'s clock swung between 0.396 and 0.503 ns through all
eight passes of the tree stage, since one delay buffer or one tree level
moves it by about 0.107 ns, more than its window. Hence the spares go in
last. The spare flops' clock pins are tied, so ``check_setup`` lists them as
unclocked, and the placement stage accepts exactly those pins. The tree
stage stops if a spare flop's clock pin has left its tie net, and the
finish and ECO stages stop if a spare cell has moved or has a pin off its
group's tie nets. The functional ECO stage stops if its edits remove a
spare cell. The stages' figures and ``flow/cell_counts.py`` give the spare
count and area apart from the logic.

Clock tree
----------

The tree is built by ``flow/cts.tcl`` on the placed design. Its root is the
``clk_core`` pin in the south pin gap, and it drives a
``sg13g2_buf_16``. The tree builder places that buffer amid its first
branches, which in release 2.0's placement was 490 um from the pin, so the
stage moves it to the pin before the SRAM clocks are set. The chip's clock
driver then sees one buffer input, as the Liberty view assumes (with the
long wire the views check found hold 16 ps off for a driven clock). The
tree uses buffers only (``sg13g2_buf_2`` to
``sg13g2_buf_16``), so that every net in it carries the clock with its own
polarity and a clock gate can hang on any of them. Leaf clusters hold eight
sinks at most, which is the kit's fanout limit, and the skew bound of
0.15 ns keeps the port registers near the mean arrival that the port
budgets count from.

Release 3.1 has 150 clock gates. Synthesis infers the gates of register
enables inside the units, and the RTL instantiates the unit gates, the
lanes' gates, the gates of the SISO's buffer rows and the estimator's
register groups, two gates in each SRAM wrapper (one for the macro, one for
the read data register) and the gates of groups that load only now and
then (the sequencer, the demapper's 16-APSK registers, the detector's
hypotheses and each lane's segment stages). The 26 gates that the clock pin
feeds directly are moved by the placement stage to where the clock trunk,
which runs north from the pin, meets the middle of the through-bus band
(x 1,416.5 um, y 776.0 um in the release run), and are kept there. The always-on tree then
reaches one cluster of gates and the command pipe's two stages at the west
and east edges, and every gate's own tree, which stops with it, carries the
clock the rest of the way to its unit. Nested gates stay with their loads.
In release 3.0 the gates stood by their loads all over the die, and the
always-on tree needed 87 buffers on 21.8 mm of wire to reach them; it took
1.05 mW in every window, more than half of the idle power. The trials
behind this choice are in *Power plan of release 3.1*.

The tree builder leaves a gated net of ten sinks or fewer unbuffered, and
sign-off counts such a net as a clock without a tree, so each of these
(the SRAM gates among them) gets one ``sg13g2_buf_2`` after its gate. The
command pipe's 146 flops are on ungated leaves in their regions at the west
and east edges. Their branches carry the tree's full insertion delay,
since sign-off holds port registers within 300 ps of the mean arrival.

SRAM clocks early
~~~~~~~~~~~~~~~~~

The SRAM clock pins are clocked 0.4 to 0.5 ns ahead of the mean register
arrival at the slow corner, the upper part of the 0.3 to 0.5 ns first
planned. That gives the read path the same amount more and adds to the
hold margin at the macros' inputs, whose hold times are 0.85 ns (address)
and 0.91 ns (data and mask) at the slow corner. We stay in the upper part
because the lead shrinks to less than half at the fast corner, where hold
into the SRAMs binds.

A gate can only move in coarse steps: one level up its branch towards the
root (about 0.1 to 0.3 ns), or a buffer in front of it, which the stage
sizes from ``sg13g2_buf_1`` to ``sg13g2_buf_8`` for the lead nearest
0.45 ns (a step of about 0.07 to 0.12 ns). In each pass the stage predicts
where each step would put the lead (a move up gains the arrival difference
between the gate's clock pin and its driver's input) and takes a step only
if it brings the lead nearer 0.45 ns, the window's middle. A gate stays once
no step does, so the passes end without swinging. Buffers that fed only a
moved gate are removed. The stage stops with an error when a lead is outside
0.4 to 0.5 ns.

Routing moved single leads by up to 0.06 ns either way from these estimates
in release 3.1's trials, so the ECO stage holds the routed leads to the
window on the extracted layout. A gate whose lead is short first moves up
one level (or loses the buffer in front of it). Then the buffer in front
(none or one of four sizes) and the size of the buffer that carries the
gated clock to the SRAM are chosen together for the lead nearest 0.45 ns;
the second gives steps of a few tens of picoseconds. The ECO stage stops
with an error if a routed lead is still outside the window. In a trial it
took capture bank 1 from 0.503 to 0.470 ns and extrinsic bank 1 from 0.394
to 0.460 ns.

Take ``u_capture_bank0`` in release 3.0 (run of commit 31c7158) as an
example. After the tree is built its clock pin arrives with the registers,
so its gate moves up until the pin is 0.453 ns ahead of the 2.040 ns mean
that the tree stage estimates. Routed, the finish stage reads 0.463 ns at
the slow corner and 0.198 ns at the fast one. The paths into the SRAM lose the same
time of setup, which their 5 ns of slack easily covers.

A gate moved up its branch is one more load on the buffer it now hangs
on. Any tree net that then drives more than eight pins hands the excess of
its other loads to a new ``sg13g2_buf_8``, so the SRAM leads stay where the
moves put them. One net needed it in the frozen netlist.

After the tree
~~~~~~~~~~~~~~

Once the tree stands, ``::clock_tree_built`` is set and the functional
constraints are read again, so that the port budgets count from the mean
register arrival. Repair then runs on both corners at once (slow and fast
Liberty of the cells and of the SRAMs): ``repair_design``, setup with
0.1 ns in hand, and hold with 0.05 ns in hand, about what routing takes off
the placement estimate (release 3.0 went from 0.1 to 0.048 ns). Setup
repair keeps the logic's form and pin order (``-skip_pin_swap``), with
2 ns of setup in hand, so that the final netlist stays provable against the
RTL. Detailed placement follows. The stage prints the lead of
every SRAM clock and the spread of the command pipe's two stages against
the mean.

The figures of release 3.1's candidate run (commit 9c6711e), slow corner,
beside release 3.0's routed figures, are:

=========================  =================  ======================  ======================
Item                       Tree stage, 3.1    Routed, 3.1             Routed, 3.0
=========================  =================  ======================  ======================
Clock buffers              1,939              1,939 (161 ``buf_16``,  1,881
                                              853 ``buf_8``, 769
                                              ``buf_4``, 156
                                              ``buf_2``)
Always-on tree             68 buffers         7.5 mm of wire          87 buffers, 21.8 mm
Mean register arrival      2.004 ns           1.926 ns (sign-off)     1.898 ns
Skew over all registers    not reported       0.316 ns (sign-off)     0.252 ns
SRAM clock lead            0.404 to 0.498 ns  0.415 to 0.482 ns       0.429 to 0.478 ns
                                              (after the ECO stage)
Command pipe stages        -0.040 to +0.036   -0.019 to +0.070 ns     -0.143 to -0.031 ns
                           ns from the mean   from the mean           from the mean
Hold buffers               not reported       260 (after the ECO      1,394
                                              stage)
=========================  =================  ======================  ======================

Routing left capture bank 0 and extrinsic bank 1 at 0.505 and 0.512 ns,
and the ECO stage brought both to 0.441 ns by giving the buffer to the SRAM
the size ``sg13g2_buf_4``.

The ``scan_en`` net keeps the buffer tree that placement gave it, which
holds every net to a fanout of eight.

Routing
-------

``flow/route.tcl`` routes globally on Metal2 to Metal5 with the capacity of
Metal2 reduced by 65%, Metal3 by 50% and Metal4 and Metal5 by 15%. Metal2
takes most of the pin access and Metal3 the through-bus in the band, so
these keep the most room. With these values the first routes overflow on
about 1,700 gcell edges and the global router clears them in about six
extra rounds. The stage stops with an error if any overflow remains, and
also if setup misses by more than 0.3 ns or hold by more than 0.1 ns on the
global routes, so that detailed routing only starts on a design that nearly
meets timing. Repair on the global routes runs only when setup or hold
misses, and then gives hold 0.05 ns in hand.

The 73 through-bus wires, from each first-stage flop through its repeaters
to the second-stage flop (219 nets), route with a non-default rule of twice
the layers' spacing. They cross the band side by side and move with every
command word, so coupling to each other took most of their repeaters'
0.58 mW at quarter and full load. The wider spacing saved 0.14 mW at
quarter load in a trial, and the band has room for it.

Antennas are repaired with ``sg13g2_antennanp`` diodes at a 30% margin.
Fill follows before detailed routing, with plain fill cells only
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), because the kit's decap cells
break rule M1.b. Detailed routing is kept to Metal1 to Metal5, since
TopMetal1 carries the grid and TopMetal2 belongs to the chip. It has an
hour of wall time at most and the router's own antenna cure at the end.
The stage then rechecks the routed database and counts antenna and wiring
faults. The router's clean-up after detailed routing and its wiring check
are commands of the layout tool's own, so the stage calls them through two
procs of the tool's hook file (``route_cleanup`` and ``wiring_faults``; see
``tools/``). Three rings are left, all harmless (*Wiring rings after
routing*). Its timing reports still read the global-route estimates, and
extraction is left to the finish stage.

Finish and ECO
--------------

``flow/finish.tcl`` checks the routed database again (router markers,
antennas, wiring), extracts parasitics and reads them back, reports both corners and the clock
plan as built (``6_finish.clock.rpt``), and writes the finished database,
DEF and netlist (fill cells left out of the netlist).

``flow/eco.tcl`` works on that routed database. It extracts parasitics and,
when setup misses, hold has less than 0.01 ns in hand at the fast corner or
an SRAM lead is outside its window, it removes the fill, opens an
incremental global route, mends the leads (*SRAM clocks early*), repairs the
design rules, setup and hold (0.01 ns in hand), and legalizes. The hold aim
was 0.1 ns up to release 3.0, where it took 1,241 hold buffers, but on that
layout the router's timer and sign-off read 0.130 and 0.129 ns, so the
margin bought no correlation. Fast-corner hold into the SRAMs, which had
most of the margin, is now the block's tightest hold path. Every net whose pins
changed or moved has its wires destroyed, the incremental global route is
closed, and the detailed router routes only those. Fill is put back. On the
layout of sign-off run 6 it found +0.104 ns of hold and had nothing to
repair.

Both stages use the kit's extraction rules and the kit's 20 ohm per via
cut, as sign-off does. The platform's wire values set the estimates, but
its via values are ten times lower, so they are replaced in every stage
after placement. The layout tool hands an extraction to its timer only
through a SPEF that is written and read back. Both stages therefore write
the nominal SPEF and read one copy a corner, with the wire capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off
scales the kit's nominal rules. Before this, their timing had no wires: the
mean clock arrival read 1.10 ns where sign-off read 1.61 ns, and the ECO
repaired hold to that reading. Now the finish stage and sign-off agree
within a few picoseconds (+0.104 against +0.103 ns of hold, run 6).

Functional ECO
--------------

A change after a release goes in as an ECO on the routed release database.
``rtl/`` and the flow's scripts stay as the release has them, so make
rebuilds that database. The patch ``eco/NAME.patch`` changes the RTL, the
model and the tests, and ``eco/NAME.registers`` names the registers whose
next-state logic it changes. ECO 1 of release 1.1 was such a patch. Since
release 2.0 its change is part of ``rtl/``, and ``eco/`` holds no patch, so
the ECO targets do nothing and ``make signoff`` runs no ECO configuration.
The flow stays for the next ECO on release 2.0's routed database. ``make
eco-layout`` goes through these steps:

#. The tracked files are copied into ``build/NAME/tree`` where their
   content differs, and the patch is applied. The copy keeps its build
   folder, which holds the ECO's results.
#. The patched RTL is synthesized in the copy, with the same script.
#. ``flow/eco_netlist.py`` compares that netlist with the release's
   synthesis. Random-simulation signatures (256 patterns a net, with every
   register output and port as a named leaf) show which registers, clock
   gates and macros compute otherwise. A change that random patterns miss,
   such as a comparison that differs at one value, is covered by the
   register list, and the script stops on any changed register that the
   list does not name. For each changed or new register it copies the
   patched netlist's fan-in cone into the routed netlist as new cells
   (named ``eco_*``), reconnects the register's inputs, appends new flops
   as scan flops to the chain ends in turn, and removes the cells left
   without loads. The edits go out as an odb script.
#. ``flow/eco_patch.tcl`` runs them on the release database. New cells
   start at the mean place of their nets' other cells and relax there while
   the old cells hold still, and legalization moves only new cells. The
   leaves of the release's clock tree already drive eight sinks each, the
   kit's fanout limit, so the new flops get leaves of their own: groups of
   up to eight on a new buffer of the leaves' cell, hung on a parent-level
   net of the same tree with room. Only failing paths are repaired, and
   only nets whose terminals changed are routed again. Extraction, checks
   and the files follow as in the ECO stage above.

In the copy, ``make eco-views`` writes its GDS and views, ``make
eco-signoff`` runs ``signoff/brx_NAME.toml``, whose limits are the block's
and whose frozen table holds ports, pins, outline and the placement of
every cell outside the replaced cones to the release layout, and ``make
eco-checks`` runs the own checks and the bin study there. ``make signoff``
runs all of these after the release's own.

GDS and views
-------------

``make gds`` streams the final DEF with KLayout, with the platform's
technology file and layer map, and merges the standard cells' and the
SRAMs' GDS into it. The merge fails if any master used in the design has no
layout. Pin shapes (datatype 2) are also copied to the drawing layer of
their metal, so that the chip's wires meet metal at every pin.

``make views`` writes the hand-off views into ``build/brx/views/``. Each
corner's Liberty comes from a session of its own, with that corner's
extraction read back and the functional constraints less the
``set_driving_cell`` lines, because with both corners loaded a timing model
takes the slow clock-to-output into the fast view. The constraints are
written once for each grade, mode and corner by ``flow/handoff_sdc.tcl`` in
OpenSTA, with the grade's period and every port delay resolved to a number
from the reference register's clock arrival at that corner (*Hand-off
views*). The abstract carries
each pin's antenna areas (``flow/abstract_antenna.py``), and ``make
views-commit`` copies the LEF and both Liberty views into ``views/``
(*Hand-off views* in ``runs/``).

=========================  ====================================
View                       File
=========================  ====================================
Layout                     ``brx.gds``
Abstract                   ``brx.lef``
Timing, slow and fast      ``brx_slow.lib``, ``brx_fast.lib``
Netlist                    ``brx.v``
Parasitics                 ``brx.spef`` (nominal), ``brx_slow.spef``, ``brx_fast.spef``
Constraints, 100 MHz       ``brx_func_slow.sdc``, ``brx_func_fast.sdc``, ``brx_shift_slow.sdc``, ``brx_shift_fast.sdc``
Constraints, 125 MHz       ``brx_125_func_slow.sdc``, ``brx_125_func_fast.sdc``, ``brx_125_shift_slow.sdc``, ``brx_125_shift_fast.sdc``
=========================  ====================================

Late stages
~~~~~~~~~~~

=======================  ================  ==========================================
Stage                    Make target       Outputs in ``build/brx/``
=======================  ================  ==========================================
clock tree and repair    ``make cts``      ``4_cts.odb``, ``4_cts.def``, reports, figures
routing                  ``make route``    ``5_route.odb``, ``5_route.def``,
                                           ``5_route.congestion.rpt``, reports
finish                   ``make finish``   ``6_finish.*``, ``final/brx.def``,
                                           ``final/brx.v``, ``final/brx.odb``
ECO                      ``make eco``      ``7_eco.*``, and ``final/`` again
GDS                      ``make gds``      ``final/brx.gds``
views                    ``make views``    ``views/``
picture                  ``make picture``  ``brx.png``
=======================  ================  ==========================================

Every stage has a content stamp like the earlier ones, so editing
``flow/route.tcl`` reruns routing and what follows it, and nothing before.
On eight threads the clock tree takes about 40 s, routing 30 s, finish and
ECO under a minute each. Sign-off of slack, electrical, clocks, routing and
antennas on the final DEF takes about nine minutes.

Placed timing
-------------

Placement reports setup and hold at the slow corner (1.08 V, 125 C) with the
functional constraints and their derates, ideal clocks and wires estimated
from the placement. Hold into the SRAMs misses there by about 0.2 ns, which
the early SRAM clocks and hold repair after the tree are meant to cover.

Closure at 125 MHz
------------------

One layout serves both grades of the block. Synthesis and every layout
stage run at the 125 MHz grade's 8.0 ns (``CORE_PERIOD_NS`` in the
Makefile, which the functional constraints read), and sign-off judges the
same netlist, DEF and GDS twice: ``signoff/brx.toml`` at 10 ns and
``signoff/brx_125.toml`` at 8 ns. Port budgets, uncertainty, derates, the
scan shift at 25 MHz and the SRAM clock window are the same in both.

The starting point is release 3.1 timed at 8 ns (run record *Release 3.1
at 8 ns*). Four endpoints fail, by at most 0.099 ns, and 233 lie within
0.5 ns of failing. The fix for each kind of path follows.

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - Kind
     - Release 3.1 at 8 ns
     - Cause
     - Fix
   * - register to register
     - 4 failing, 116 within 0.5 ns. Worst ``rate`` to ``slope`` in the
       estimator (-0.099 ns, 49 cells), then the demapper's ``axis_zero``
       (-0.011 ns)
     - synthesized and repaired against 10 ns, where these paths had
       1.9 ns to spare
     - synthesis and repair at 8 ns. The same RTL then gives +0.24 ns on
       ``slope`` and +0.50 ns on ``axis_zero`` (trial t125-a)
   * - SRAM read
     - 0 failing, 113 within 0.5 ns, worst 0.069 ns
     - the macros' clock-to-output is 7.54 ns of the 8 ns at the slow
       corner. The read lives on the SRAM clock's lead over the
       ``read_data`` registers, which are clocked earlier than the mean
       behind their wrappers' gates
     - the tree stage clocks the ``read_data`` registers about 0.17 ns
       later, with a ``sg13g2_buf_2`` in front of their clock pins on each
       leaf net. Their onward paths keep 2.2 ns or more. Scan stitching
       keeps them off the chains' ends, which are port registers in
       functional mode
   * - SRAM input
     - none within 0.5 ns (4.9 ns or more)
     - --
     - none
   * - clock-gate enable
     - none within 0.5 ns
     - --
     - none
   * - ports
     - 0 failing. ``s_axis_tvalid`` into the capture counter 0.427 ns,
       every other group 1.2 ns or more
     - budgets are the same in ns at both grades
     - none beyond the repair at 8 ns
   * - SISO state metric
     - 4.37 to 4.71 ns, 2.1 ns to spare
     - --
     - none
   * - a priori path
     - five edges, the two SRAM reads the tightest (0.069 and 0.094 ns)
     - the macros
     - as for the SRAM reads

No path is structurally too long for 8 ns once it is mapped for it, so the
RTL stays as it is, and so do the burst's 19,329 cycles, every latency at
the ports and the a priori path's five edges. A longer clock lead on the
SRAMs would serve the reads too, but the window of 0.4 to 0.5 ns ahead of
the mean arrival is fixed for the fast corner's hold into the macros, so
the extra time comes from the capture side.

The ECO stage mends an SRAM lead that lies within 0.02 ns of the window's
edges, not only one outside it, and measures all six leads again after
every round of mends and after its repair, since a mend moves the other
leads on its branch. In trial t125-b the mends of both extrinsic banks took
the permutation table's lead from 0.402 to 0.387 ns, and repair and
routing then to 0.379 ns.

Hold does not depend on the period. The fast corner's worst hold path is
the SRAM input path of release 3.1 (0.064 ns), and the hold aims stay at
0.05 ns for the tree and global routes and 0.01 ns for the ECO stage.

Power follows the frequency at 125 MHz and is held at both grades: at
10 ns to release 3.1's budget (full 21.82 mW, quarter 7.30 mW, idle
1.48 mW, ratios 37.2% and 9.0%), at 8 ns to the specification's ratios
(40% and 15%). Trial t125-a read 20.14, 7.22 and 1.464 mW at 10 ns by
sign-off's method, against 19.92, 7.10 and 1.413 mW for release 3.1.
Repair at 8 ns sizes up the paths near the clock, which shows in the full
and quarter windows. Idle rose by 3.8%, more than the other windows,
because the tree builder sizes the always-on tree against the timing of
the placement: it has the same 66 buffers, 20 of them ``sg13g2_buf_8``
against 12, and takes 0.635 mW in idle against 0.563 mW. That leaves
0.014 to 0.016 mW of the 1.48 mW idle budget. The read registers' buffers
add 0.046 and 0.011 mW at full and quarter load and nothing in idle.
