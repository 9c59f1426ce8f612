Runs
====

Slack is at the slow corner (setup) and the fast corner (hold) unless a row
says otherwise. Area includes the 659,570 um2 of the six macros. Rows of
the layout flow read extracted parasitics from the finish stage on, and a
sign-off row is ``signoff run --only slack,electrical,clocks,routing,antenna``
on the final DEF of the run above it. A commit with an asterisk is the
working tree on top of it. Records: ``route_first.rst`` (run 1),
``sram_clock_lead.rst`` (runs 2 and 3).

========  ========  ==========  =========  ========  ========  ========  =====  ==========
Run       Commit    Stage       WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Area (um2)
========  ========  ==========  =========  ========  ========  ========  =====  ==========
route-1   501ae73*  finish      1.939      0.000     -0.124    0         0      1,883,970
route-1   501ae73*  sign-off    1.899                0.067               0
eco-1     501ae73*  ECO         1.929      0.000     0.101     0         0      1,882,642
route-2   501ae73*  finish      1.905      0.000     -0.139    0         0      1,877,113
eco-2     501ae73*  ECO         1.916      0.000     0.100     0         0      1,876,549
eco-2     501ae73*  sign-off    1.746                0.072               0
route-3   501ae73*  finish      2.008      0.000     -0.093    0         0      1,882,241
eco-3     501ae73*  ECO         1.610      0.000     0.103     0         0      1,880,330
eco-3     501ae73*  sign-off    1.428                0.080               0
========  ========  ==========  =========  ========  ========  ========  =====  ==========
