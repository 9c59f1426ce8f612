Power plan of release 3.1
=========================

Release 3.1 keeps release 3.0's function, outline, pins and grid and aims at
lower idle and quarter-load power. Its budget, cells only at the typical
corner by sign-off's method: idle at most 1.48 mW, quarter load at most
7.30 mW, full load at most 21.82 mW, and neither ratio above release 3.0's
(37.2% and 9.0%). This record holds the breakdown that the plan starts
from, the trial layouts that tested each measure, and the plan as reviewed.

Breakdown of release 3.0
------------------------

``make power-breakdown`` classifies every instance of the final layout by
walking the clock network from ``clk_core`` (``checks/power_kinds.tcl``)
and adds up both instance tables, sign-off's and the own check's, by kind
and by unit (``checks/power_breakdown.py``). The always-on tree is every
clock buffer reached from the pin without passing a gate. The figures are
release 3.0's release run (commit 0782c59, the same netlist and layout as
the release), in mW, sign-off's method first and the own check second.

.. table:: Release 3.0 by kind, sign-off / own (mW)

   ================  =======  =============  =============  =============  =============
   Kind              Cells    Full           Quarter        Idle           Quiet
   ================  =======  =============  =============  =============  =============
   always-on tree    87       1.048 / 1.064  1.048 / 1.064  1.048 / 1.064  1.048 / 1.064
   gated tree        1,808    3.008 / 3.072  0.773 / 0.789  0.027 / 0.028  0.001 / 0.001
   root gates        44       0.110 / 0.112  0.077 / 0.079  0.067 / 0.068  0.066 / 0.067
   nested gates      86       0.072 / 0.070  0.018 / 0.017  0.000 / 0.000  0.000 / 0.000
   bare-clock flops  165      1.213 / 0.932  1.215 / 0.930  0.715 / 0.362  0.715 / 0.362
   gated flops       9,368    11.19 / 7.112  3.012 / 1.834  0.075 / 0.044  0.006 / 0.006
   combinational     34,581   3.252 / 3.265  0.827 / 0.828  0.017 / 0.017  0.004 / 0.004
   repair buffers    8,290    1.644 / 1.662  0.870 / 0.880  0.018 / 0.018  0.001 / 0.001
   hold buffers      1,396    0.150 / 0.152  0.134 / 0.135  0.001 / 0.001  0.000 / 0.000
   port buffers      244      0.141 / 0.142  0.139 / 0.140  0.002 / 0.002  0.000 / 0.000
   all cells         56,069   21.82 / 17.58  8.114 / 6.697  1.968 / 1.604  1.841 / 1.507
   ================  =======  =============  =============  =============  =============

The largest entries by unit in the quarter window are the SISO's flops
(1.277 mW), the command pipe's flops (1.138 mW), the always-on tree
(1.048 mW), the detector's flops (0.928 mW) and the through-bus repeaters
(0.579 mW). In idle, the always-on tree and the command pipe's flops take
1.680 of 1.968 mW, and nothing else reaches 0.051 mW.

Causes
------

The always-on tree reaches 44 gates spread over the die, the 146
command-pipe flops at the west and east edges and 19 other bare flops. It
has 87 buffers (14 of them ``sg13g2_buf_16``) on 21.8 mm of wire, and every
one of its nets toggles in every cycle. Of the 44 gates, 25 were inferred by
synthesis in the SRAM wrappers for the read data registers, whose
``read_pending`` flops sit on the bare clock too. The command pipe must stay
ungated, and its flops must stay within 300 ps of the mean clock arrival
(sign-off's port-register rule), so the branches to both edges also carry
the tree's full insertion delay.

Sign-off's power engine charges every flop a clock-pin energy on each edge,
about 4.3 uW per flop clocked in every cycle. We counted clock and output
toggles of every flop in the quarter window of a trial layout (SAIF of the
own check). Flops that are clocked but never load in QPSK slots:

.. table:: Flops clocked without loading, quarter window

   ============================================  =====  ===========  ===============
   Registers                                     Flops  Clocked (%)  Output / clock
   ============================================  =====  ===========  ===============
   demapper ring terms (16-APSK only)            236    9.7          0.000
   demapper ring scaling (16-APSK only)          50     9.7          0.000
   demapper a priori word (16-APSK only)         32     9.7          0.000
   detector lane hypotheses                      96     13.7         0.000
   turbo sequencer (bare clock)                  11     100          0.000
   ============================================  =====  ===========  ===============

Synthesis reports that it left 344 enable bits without a gate because the
enable comes late or from an untimed point, and these groups are among them.

Hold buffers: the ECO stage took fast-corner hold from 0.048 ns to its own
aim of 0.1 ns with 1,241 of the 1,396 hold buffers (the breakdown counts the
reset synchronizer's two delay cells with them). On that layout the
router's timer read 0.130 ns and sign-off 0.129 ns, so the margin above the
constraints' 50 ps uncertainty buys no correlation. The tree stage aims at
placement estimates, and routing took its 0.1 ns down to 0.048 ns.

Repair buffers: 7,501 of the 8,290 are fanout trees for the kit's limit of
eight loads, which sign-off's electrical check holds on every net. A trial
without the buffers that global placement keeps (trial C below) placed 376
fewer cells but more area, since the repair after placement builds the
same trees. The 146 repeaters of the 73 through-bus wires take 0.579 mW
whenever the bus moves, and 1,457 buffers carry a tie-high net to the reset
pins of flops without reset (leakage only).

Combinational logic takes 0.017 mW in idle, so noise-only slots leave no
case for operand isolation. The 16-APSK ring logic of the demapper is the
one block whose inputs change with its result unused in QPSK slots, and it
sits behind the ring-term registers above.

Trial layouts
-------------

Each trial is a copy of the project, built from synthesis to the ECO stage
and measured by the own power check. Sign-off's method was run on trial F
only, where it gave 20.933 mW at full load, 7.602 mW at quarter load and
1.654 mW in idle (cells), so it adds about 0.35 mW in idle and 1.3 mW at
quarter load to the own check. Trials A to E ran with the finish stage's
lead check turned into a message, and their SRAM leads left the 0.4 to
0.5 ns window after routing (A 0.419 to 0.515 ns, E 0.439 to 0.539 ns);
from F on, the ECO stage holds the window.

.. list-table:: Trials, own check at the typical corner (mW); setup after the ECO stage
   :header-rows: 1

   * - Trial
     - Change
     - Full
     - Quarter
     - Idle
     - Always-on tree
     - Setup (ns)
   * - 3.0
     - release 3.0
     - 17.582
     - 6.697
     - 1.604
     - 1.064, 87 buffers, 21.8 mm
     - 1.913
   * - A
     - SRAM wrapper gate, hold margins 0.05 and 0.01 ns
     - 17.552
     - 6.401
     - 1.258
     - 0.752, 60 buffers, 16.2 mm
     - 1.856
   * - B
     - A, root gates on the band's middle line, at their loads' x
     - 17.741
     - 6.451
     - 1.237
     - 0.729, 56 buffers, 14.5 mm
     - 1.716
   * - C
     - A, no repair buffers kept by global placement
     - placement only: 54,380 cells against 54,756, more area
     -
     -
     -
     -
   * - D
     - A, root gates where the clock trunk meets the band
     - 17.779
     - 6.415
     - 1.150
     - 0.635, 63 buffers, 8.8 mm
     - 1.726
   * - E
     - A, sequencer, ring-term and hypothesis gates, tree without
       16-drive buffers
     - 17.059
     - 6.304
     - 1.305
     - 0.823, 91 buffers, 16.2 mm
     - 1.786
   * - G
     - E, root gates in groups, leads held by the ECO stage
     - 16.963
     - 6.187
     - 1.183
     - 0.699, 79 buffers, 15.1 mm
     - 1.833
   * - H
     - G, through-bus at twice the spacing, global-route repair on misses
       only
     - 16.812
     - 6.052
     - 1.181
     - 79 buffers, 15.1 mm
     - 1.870
   * - J1
     - H, lane segment gates and ring scaling gate
     - 16.069
     - 5.926
     - 1.280
     - 0.794, 96 buffers, 14.6 mm
     - 1.872
   * - J2
     - J1, tree with 16-drive buffers
     - 16.024
     - 5.933
     - 1.250
     - 0.766, 91 buffers, 13.1 mm
     - 1.844
   * - K
     - J2, root gates where the clock trunk meets the band (as D)
     - 16.128
     - 5.825
     - 1.078
     - 0.589, 68 buffers, 7.5 mm
     - 1.901

Trial D moved always-on wire into 25 gated trunks that toggle whenever
their units run. Against trial A its gated tree rose by 0.085 mW at quarter
load and 0.285 mW at full load, full load ended above trial A's, and idle
fell by 0.11 mW. Trial B kept the trunks short, but the tree builder's
H-tree spans the band's length either way and saved little. Grouping the
gates near their loads (trial G) saved less than moving them to the root
once the other measures were in. The lane and ring gates took 0.79 mW off
full load (J2 against H) but added 0.07 mW in idle, since the deeper gated
trees raised the mean arrival and the always-on branches to the command
pipe grew with it. The root cluster (trial K) then costs 0.10 mW at full
load against J2 and saves 0.17 mW in idle and 0.11 mW at quarter load. Its
always-on tree has 68 buffers on 7.5 mm of wire.

The through-bus spacing (trial H) cut quarter and full load by 0.135 and
0.151 mW, with the idle window unchanged, since the bus is static there.
The tree with and without 16-drive buffers (J2 and J1) differ by less than
the spread between runs, and the 16-drive buffer stays.

Plan
----

.. list-table:: Measures of release 3.1
   :header-rows: 1
   :widths: 5 35 30 30

   * - No.
     - Measure
     - Cause above
     - Cost
   * - 1
     - SRAM wrappers: read data and ``read_pending`` behind a wrapper gate,
       open for the request and the cycle after
     - 25 inferred gates and 6 bare flops on the always-on tree
     - one gate per wrapper
   * - 2
     - turbo sequencer behind a gate that stops while it waits for a slot,
       the detector or the SISO
     - 11 bare flops clocked in every cycle
     - one gate
   * - 3
     - demapper ring terms (236 flops), ring scaling (50) and a priori
       word (32) behind gates of their own
     - flops clocked in QPSK slots that never load there
     - three nested gates
   * - 4
     - detector lane hypotheses (96 flops) and each lane's segment stages
       (absolute values, magnitude, metric) behind gates
     - flops clocked on every lane step that load once a segment or a
       hypothesis
     - one gate and three a lane; 0.07 mW more idle power in the
       always-on tree (J2 against H)
   * - 5
     - root gates where the clock trunk meets the middle of the band, kept
       there
     - the always-on tree reached 44 gates all over the die
     - gated trunks to every unit, about 0.1 mW at full load
   * - 6
     - the 73 through-bus wires at twice the spacing
     - 0.579 mW in their repeaters whenever the bus moves
     - routing room in the band, which has plenty
   * - 7
     - hold margins 0.05 ns at the tree stage and on global routes, 0.01 ns
       in the ECO stage
     - 1,241 ECO hold buffers for a 0.1 ns aim that bought no correlation
     - SRAM-input hold at the fast corner falls to about 0.07 ns
   * - 8
     - SRAM leads: sized delay buffer at the tree stage, routed leads held
       to 0.4 to 0.5 ns by the ECO stage
     - coarse steps and up to 0.06 ns of drift in routing
     - none measured; in the release run the ECO stage mended two of the
       six leads (0.505 and 0.512 ns to 0.441 ns), which is the normal path
   * - 9
     - repairs keep logic and pin order (``-skip_pin_swap``)
     - equivalence of the signed-off netlist
     - none measured in setup (1.8 ns in hand)
   * - 10
     - tree buffers with the 16-drive cell, as before (trials J1 and J2)
     - 10 of 60 always-on buffers took 0.354 of 0.752 mW in trial A
     - none

The root gates' enables come from their units to the cluster, up to about
1,400 um away. On the release layout (commit 9c6711e) all 26 gates sit
within 50 um of the cluster's centre. The worst enable is ``s_axis_tvalid``
into the capture control's gate, with 2.657 ns of setup at the slow corner
through the port budget, and the worst hold 0.489 ns (``siso_done`` into the
sequencer gate, fast corner). Of the nested new gates, two lane segment
gates have the least hold, 0.319 and 0.335 ns, and at least 5.4 ns of
setup. The wrapper gate clocks the read data register at the registers'
latency, so the paths from the macros keep 2.07 ns of setup and 2.23 ns of
hold. The command pipe stays on the bare clock, its stages 0.019 ns before
to 0.070 ns after the mean arrival at the slow corner, and gated flops only
grow in number. A reset in the middle of a read leaves ``read_pending``
set, which opens the wrapper gate once more, loads the word and clears it,
as the enable multiplexer did before.

Registers with enable multiplexers that stay: the detector's best-candidate
registers load on each gated edge by design, and synthesis counts 39 bits in
small sets, where a gate would cost about what it saves. Combinational logic
takes 0.017 mW in idle, so noise-only slots leave no case for operand
isolation beyond the ring logic of the demapper, whose inputs now stay still
in QPSK slots.

The first review of this plan found seven faults (design review, findings
44 to 50) and the second, of the changed plan and the layout of commit
9c6711e, five more (51 to 55). The plan above carries their fixes.

Result
------

``make power-breakdown`` on the release run's layout (commit cfc7f8a):

.. table:: Release 3.1 by kind, sign-off / own (mW)

   ================  =======  =============  =============  =============  =============
   Kind              Cells    Full           Quarter        Idle           Quiet        
   ================  =======  =============  =============  =============  =============
   always-on tree    68       0.579 / 0.589  0.579 / 0.589  0.579 / 0.589  0.579 / 0.589
   gated tree        1,874    2.910 / 2.968  0.758 / 0.773  0.037 / 0.038  0.001 / 0.001
   root gates        26       0.080 / 0.081  0.050 / 0.051  0.040 / 0.041  0.039 / 0.040
   nested gates      124      0.120 / 0.116  0.031 / 0.029  0.000 / 0.000  0.000 / 0.000
   bare-clock flops  148      1.155 / 0.902  1.155 / 0.902  0.641 / 0.325  0.641 / 0.325
   gated flops       9,385    10.19 / 6.554  2.748 / 1.692  0.075 / 0.045  0.006 / 0.006
   combinational     33,887   3.177 / 3.186  0.808 / 0.808  0.015 / 0.015  0.004 / 0.004
   repair buffers    7,592    1.489 / 1.509  0.751 / 0.762  0.021 / 0.021  0.001 / 0.001
   hold buffers      261      0.067 / 0.068  0.065 / 0.066  0.000 / 0.000  0.000 / 0.000
   port buffers      244      0.152 / 0.154  0.151 / 0.152  0.003 / 0.003  0.000 / 0.000
   all cells         53,609   19.92 / 16.13  7.096 / 5.825  1.413 / 1.078  1.272 / 0.967
   ================  =======  =============  =============  =============  =============

By sign-off's method, against release 3.0: the always-on tree fell from
1.048 to 0.579 mW in every window, and the bare-clock flops in idle from
0.715 to 0.641 mW (the sequencer and the wrappers' ``read_pending`` left
it; the command pipe's 146 flops stay at 0.632 mW). At quarter load the
gated flops fell from 3.012 to 2.748 mW, the repair buffers from 0.870 to
0.751 mW (0.480 mW of them the through-bus repeaters, 0.579 before) and the
hold buffers from 0.134 to 0.065 mW. At full load the gated flops fell
from 11.19 to 10.19 mW, mostly in the detector's lanes. The budget holds:
idle 1.413 mW (7.1%), quarter load 7.096 mW (35.6%), full load 19.92 mW.
