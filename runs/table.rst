Runs
====

Slack is at the slow corner (setup) and the fast corner (hold) unless a row
says otherwise. Area includes the 659,570 um2 of the six macros. Rows of
the layout flow read extracted parasitics from the finish stage on, and a
sign-off row is ``signoff run --only slack,electrical,clocks,routing,antenna``
on the final DEF of the run above it. A commit with an asterisk is the
working tree on top of it. A ``whole`` row is a whole sign-off run, its hold
the worst of every corner and mode (run 3's is the shift-mode removal
miss). Records: ``first_synthesis.rst``
(synth-1), ``placement_reset.rst`` (place-1 and place-2),
``route_first.rst`` (route-1), ``sram_clock_lead.rst`` (routes 2 and 3),
``signoff_1.rst`` to ``signoff_6.rst``, ``release_1.0.rst``,
``release_1.1.rst`` and ``release_2.0.rst`` (the releases, from clean checkouts), and ``off_grid.rst`` (the
four-block estimator of synth-2 and synth-3, and cts-1). From route-5 on
the finish and ECO stages read their extraction back, one SPEF a corner;
before, their hold figures had no wires (``signoff_6.rst``). The wiring
column counts the faults that the router's wiring check lists by metal
alone after routing (rings, opens and dead ends, which its marker count
leaves out). It is read from the stage logs from route-5 on, since the
earlier logs were not kept. A sign-off row gives it for the layout that it
judged. The three rings are described in ``wiring_rings.rst``. From eco-10
on the pins come from the frozen table (``pin_table.rst``); whole-7 is
``make signoff`` in a clean checkout beside the lock. The eco1 rows are
ECO 1 on the release database (``eco1.rst``): eco1-1 placed each new cell
once beside its neighbours, eco1-2 let them relax to their nets, eco1-3
compared through one carry chain, eco1-4 gave the new flops clock leaves of
their own, and eco1-5 repairs failing paths only; its sign-off row is the
ECO configuration's whole run in the patched copy. whole-8, the release
row and eco1-6 are release 1.1's run from a clean checkout of commit
c6c5eb0 (``release_1.1.rst``), whose ECO stage gave the same DEF as eco1-5. From synth-5 on the
rows are release 2.0 (``area_recovery.rst``, ``release_2.0.rst``): the
SISO's and the estimator's area recovery, with spare cells from place-6
on. whole-9 failed only sign-off's record check (figures against release
1.0's), and the views check missed two limits by up to 1 ps with a driven clock
(``views.rst``); route-7 moves the clock root to the pin, and whole-10 is
the run that recorded release 2.0's figures. whole-11 and the release row
are release 2.0's run from a clean checkout of commit 0a0f653, whose layout
equals that of whole-10. From place-7 on the rows are release 3.0, release
2.0's netlist on the outline sized at 53% (``placement_3_0.rst``,
``release_3.0.rst``). whole-12 failed only the rebuilt check (views not yet
committed) and the record check (outline against release 2.0's); whole-13
is the run that recorded release 3.0's figures, on the same layout.
whole-14 and the release row are release 3.0's run from a clean checkout
of commit 0782c59, whose layout equals that of whole-12. The trial rows are
release 3.1's trial layouts, copies of the project built from synthesis to
the ECO stage (*Power plan of release 3.1*); trials A to E ran with the finish stage's
SRAM-lead check turned into a message, and trial F's sign-off row is a
whole run in its copy. From place-8 on the rows are release 3.1 in clean
checkouts: whole-15 failed only the rebuilt check (views not yet committed)
and the record check (full-load power against release 3.0's), whole-16 is
the run that recorded release 3.1's figures on the same layout, and
whole-17 and the release row are release 3.1's run from a clean checkout
of commit cfc7f8a, whose layout equals that of whole-15. From pic-31 on the
rows are release 4.0 (*Release 3.1 at 8 ns*, *Layout at 125 MHz*): pic-31
is release 3.1's routed layout timed at 8 ns in the router's timer; the
t125 rows are trials built from synthesis at 8 ns in copies of the project,
their sign-off rows ``--only slack,clocks,electrical`` at 8 ns; t125-b
stopped in the ECO stage with an SRAM lead at 0.379 ns. whole-18 is the
first whole run at 10 ns, which failed only the rebuilt check (views not
yet committed). eco-15 left four read registers on the mean arrival.
whole-19 (10 ns) and whole-20 (8 ns, the 125 MHz configuration) are the
candidate's whole runs with ``--record``. The last two rows are release
4.0's run from a clean checkout, at 10 ns (release) and at 8 ns (rel-125).
From base-40 on the rows are the reset fix (``reset_assertion.rst``):
base-40 is release 4.0's commit built again on a new machine, and the rst
rows are trials from synthesis in the working tree. rst-1 stopped at
placement on an unconstrained synchronizer pin, rst-2 in the clock tree
stage on an SRAM clock lead, and rst-3 failed the reset-path check.
whole-21 is the candidate's whole run at 10 ns in a clean checkout, which
failed only the rebuilt and record checks. whole-22 (10 ns) and whole-23
(8 ns) are the first run of release 4.1 from a clean checkout, SIGNOFF OPEN
at both grades on the bench's reset reference alone. The last two rows are
release 4.1's run from a clean checkout with the bench that follows the
reset timing, SIGNOFF PASS at both grades on the same layout
(``release_4.1.rst``). Every row from t125-a on has its setup slack at
8 ns except whole-18, whole-19, whole-21, whole-22 and the two release
rows, which are at 10 ns.

========  ========  ==========  =========  ========  ========  ========  =====  ======  ==========
Run       Commit    Stage       WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Wiring  Area (um2)
========  ========  ==========  =========  ========  ========  ========  =====  ======  ==========
synth-1   5c92397   synthesis   -2.272                                                  1,666,634
place-1   5c92397*  placement   -0.564     -0.564    -0.516    0.098                    1,852,300
place-2   f745976   placement   1.632      0.000     -0.499                             1,849,152
route-1   501ae73*  finish      1.939      0.000     -0.124    0         0              1,883,970
route-1   501ae73*  sign-off    1.899                0.067               0
eco-1     501ae73*  ECO         1.929      0.000     0.101     0         0              1,882,642
route-2   501ae73*  finish      1.905      0.000     -0.139    0         0              1,877,113
eco-2     501ae73*  ECO         1.916      0.000     0.100     0         0              1,876,549
eco-2     501ae73*  sign-off    1.746                0.072               0
route-3   501ae73*  finish      2.008      0.000     -0.093    0         0              1,882,241
eco-3     501ae73*  ECO         1.610      0.000     0.103     0         0              1,880,330
eco-3     501ae73*  sign-off    1.428                0.080               0
whole-1   91142c7   sign-off    1.428                0.080               0              1,880,330
eco-4     c26c6ec   ECO         2.083      0.000     0.100     0         0              1,887,103
whole-2   c26c6ec   sign-off    2.051                0.023               0
eco-5     28aeacf   ECO         2.081      0.000     0.101     0         0              1,884,503
whole-3   28aeacf   sign-off    2.036                -0.005              0
eco-6     be868f1   ECO         2.081      0.000     0.101     0         0              1,884,549
whole-4   be868f1   sign-off    2.052                0.094               0
synth-2   891ebc3   synthesis   -1.408                                                  1,697,447
place-3   891ebc3   placement   1.287      0.000     -0.490                             1,884,075
eco-7     891ebc3   ECO         1.989      0.000     0.101     0         0              1,913,312
synth-3   88b3331   synthesis   -1.707                                                  1,681,354
place-4   88b3331   placement   0.948      0.000     -0.496                             1,865,715
cts-1     88b3331   tree        stopped
route-4   4e42d15   finish      1.974      0.000     -0.090    0         0              1,901,016
eco-8     4e42d15   ECO         2.058      0.000     0.101     0         0              1,897,398
whole-5   4e42d15   sign-off    1.943                0.059               0
synth-4   6a09c71   synthesis   -1.483                                                  1,684,343
place-5   6a09c71   placement   1.419      0.000     -0.494                             1,866,006
route-5   cc03511   finish      1.978      0.000     0.104     0         0      3       1,900,314
eco-9     cc03511   ECO         1.978      0.000     0.104     0         0      3       1,900,314
whole-6   5496f7c   sign-off    2.126                0.103               0
release   3ecc456   sign-off    2.126                0.103               0      3       1,900,314
eco-10    e08931c*  ECO         1.978      0.000     0.104     0         0      3       1,900,314
whole-7   6674c8e   sign-off    2.126                0.103               0      3       1,900,314
eco1-1    6674c8e*  ECO 1       -3.641     -202.807  0.145     0         0      3       1,918,297
eco1-2    6674c8e*  ECO 1       -1.071     -53.863   0.145     0         0      3       1,918,505
eco1-3    6674c8e*  ECO 1       -0.163     -0.163    0.144     0         0      3       1,921,058
eco1-4    6674c8e*  ECO 1       0.470      0.000     0.136     0         0      3       1,920,813
eco1-5    8fc59a8   ECO 1       0.213      0.000     0.109     0         0      3       1,917,854
eco1-5    8fc59a8   sign-off    0.322                0.103               0      3       1,917,854
whole-8   c6c5eb0   sign-off    2.126                0.103               0      3       1,900,314
release   c6c5eb0   sign-off    2.126                0.103               0      3       1,900,314
eco1-6    c6c5eb0   ECO 1       0.213      0.000     0.109     0         0      3       1,917,854
eco1-6    c6c5eb0   sign-off    0.322                0.103               0      3       1,917,854
synth-5   f849a03   synthesis   -1.560                                                  1,493,891
place-6   6ee62bc   placement   1.374      0.000     -0.483                             1,686,287
route-6   6ee62bc   finish      1.854      0.000     0.024     0         0      1       1,724,669
eco-11    6ee62bc   ECO         1.854      0.000     0.134     0         0      1       1,735,289
whole-9   6ee62bc   sign-off    1.961                0.133               0      1       1,735,289
route-7   14492db   finish      1.864      0.000     0.021     0         0      0       1,724,989
eco-12    14492db   ECO         1.864      0.000     0.135     0         0      0       1,735,585
whole-10  9e3abaf   sign-off    1.978                0.130               0      0       1,735,585
whole-11  0a0f653   sign-off    1.978                0.130               0      0       1,735,585
release   0a0f653   sign-off    1.978                0.130               0      0       1,735,585
place-7   31c7158   placement   1.377      0.000     -0.489                             1,686,081
route-8   31c7158   finish      1.913      0.000     0.048     0         0      2       1,726,632
eco-13    31c7158   ECO         1.913      0.000     0.130     0         0      2       1,735,695
whole-12  31c7158   sign-off    2.009                0.129               0      2       1,735,695
whole-13  5b978e1   sign-off    2.009                0.129               0      2       1,735,695
whole-14  0782c59   sign-off    2.009                0.129               0      2       1,735,695
release   0782c59   sign-off    2.009                0.129               0      2       1,735,695
trial-A   8282ba7*  ECO         1.856      0.000     0.069     0         0      1       1,734,736
trial-B   8282ba7*  ECO         1.716      0.000     0.080     0         0      1       1,734,097
trial-D   8282ba7*  ECO         1.726      0.000     0.062     0         0      2       1,736,818
trial-E   8282ba7*  ECO         1.786      0.000     0.076     0         0      1       1,736,505
trial-F   8282ba7*  ECO         1.822      0.000     0.065     0         0      1       1,730,174
trial-F   8282ba7*  sign-off    1.916                0.062               0      1       1,730,174
trial-G   8282ba7*  ECO         1.833      0.000     0.049     0         0      1       1,732,546
trial-H   8282ba7*  ECO         1.870      0.000     0.056     0         0      3       1,728,924
trial-I   8282ba7*  ECO         1.862      0.000     0.075     0         0      0       1,716,278
trial-J1  ee1a64a*  ECO         1.872      0.000     0.069     0         0      0       1,714,510
trial-J2  ee1a64a*  ECO         1.844      0.000     0.075     0         0      0       1,714,977
trial-K   ee1a64a*  ECO         1.901      0.000     0.068     0         0      1       1,716,624
place-8   9c6711e   placement   1.106      0.000     -0.486                             1,677,127
route-9   9c6711e   finish      1.901      0.000     0.029     0         0      1       1,715,487
eco-14    9c6711e   ECO         1.901      0.000     0.068     0         0      1       1,716,624
whole-15  9c6711e   sign-off    1.988                0.064               0      1       1,716,624
whole-16  9c6711e   sign-off    1.988                0.064               0      1       1,716,624
whole-17  cfc7f8a   sign-off    1.988                0.064               0      1       1,716,624
release   cfc7f8a   sign-off    1.988                0.064               0      1       1,716,624
pic-31    cfc7f8a   timing      -0.099     -0.116                                       1,716,624
t125-a    638976c*  ECO         0.031      0.000     0.069     0         0      0       1,718,101
t125-as   638976c*  sign-off    0.032                0.064                              1,718,101
t125-b    638976c*  ECO         stopped
t125-b2   638976c*  ECO         0.115      0.000     0.064     0         0      0       1,718,388
t125-bs   638976c*  sign-off    0.115                0.061                              1,718,388
whole-18  3359396   sign-off    2.115                0.061               0      0       1,718,388
eco-15    ac9869c   ECO         0.004      0.000     0.061     0         0      0       1,718,542
eco-16    3a27e48   ECO         0.103      0.000     0.064     0         0      0       1,717,604
whole-19  3a27e48   sign-off    2.102                0.062               0      0       1,717,604
whole-20  3a27e48   sign-off    0.102                0.062               0      0       1,717,604
release   51c4630   sign-off    2.102                0.062               0      0       1,717,604
rel-125   51c4630   sign-off    0.102                0.062               0      0       1,717,604
base-40   097ea74   ECO         0.103      0.000     0.064     0         0      0       1,717,604
rst-1     e6a8a40*  placement   stopped
rst-2     e6a8a40*  clock tree  stopped
rst-3     e6a8a40*  ECO         0.072      0.000     0.066               0
rst-4     e6a8a40*  ECO         0.106      0.000     0.058     0         0      0       1,722,136
whole-21  1ead918   sign-off    2.102                0.064               0      0       1,722,136
whole-22  b3af36e   sign-off    2.102                0.064               0      0       1,722,136
whole-23  b3af36e   sign-off    0.102                0.064               0      0       1,722,136
release   0169738   sign-off    2.102                0.064               0      0       1,722,136
rel-125   0169738   sign-off    0.102                0.064               0      0       1,722,136
========  ========  ==========  =========  ========  ========  ========  =====  ======  ==========

The synthesis row is the tool's own estimate with ideal clocks and wires,
before any repair; its worst path was the raw reset pin to ``s_axis_tready``.
Placement rows use ideal clocks. The place-1 overflow is the global placer's
final density overflow.
