Wiring rings after routing
==========================

The router's wiring check (``wiring_faults`` in the routing, finish and ECO
stages) lists faults by metal alone, which its marker count does not
include: opens, dead ends and rings. Release 1.0 had three, all rings, and
the route, finish and ECO stage logs of that build list the same three, so
the final database holds them. The 1.1 build, whose layout differs only in
the pins' FIXED status, lists the same three at the same places.

.. code-block:: text

   [INFO DRT-9951] Not counted as violations: 3 loops, 0 vias beside their pins, ...
   Loop _1362_ Metal1 (1132.32, 750.96)
   Loop net3236 Metal1 (1660.32, 305.34)
   Loop net8573 Metal1 (795.84, 792.96)
   [INFO DRT-9905] check_wiring: 3 faults.

We read the three nets' wiring in the final DEF:

======================  ===========================================  ======================================
Net                     Driver and place                             Ring
======================  ===========================================  ======================================
``net3236``             ``rebuffer3236`` (inv_1) at (1659.36,        two Via1 cuts on the inverter's output
                        302.40)                                      pin, 1.26 um apart, joined again by a
                                                                     Metal2 stub
``net8573``             ``rebuffer8573`` (inv_1) at (795.36,         two Via1 cuts on the inverter's output
                        790.02)                                      pin, 1.26 um apart, joined again by a
                                                                     Metal2 stub
``_1362_``              ``_2167_`` (and2_1) at (1130.40, 748.44)     Metal1 and Metal2 wires that close
                                                                     on the AND's output pin and the input
                                                                     pin of the abutting
                                                                     ``u_turbo_control._1235_``
======================  ===========================================  ======================================

Each ring is a second metal path between two points of the same net, both
at a cell pin. It opens nothing and shorts nothing: the router's marker
check, sign-off's DRC and its LVS, which compares every pin of every
instance, pass with them. The extraction includes their metal, so the few
fF that they add are in every timing figure. The router's clean-up step
tries to open rings, and its log shows that it gave up on these three in
windows of 3 to 14 pitches:

.. code-block:: text

   [INFO CLP-0001] Windows of 3 pitches: 3 markers left; solved, without answer, given up: [0, 0, 3]
   [INFO CLP-0001] Windows of 14 pitches: 3 markers left; solved, without answer, given up: [0, 0, 12]

Removing them would take a hand edit of routed wires or a reroute of the
three nets in the ECO stage, for no electrical change, so they stay. The
count is a column of the run table from route-5 on.

Not checked
-----------

We did not reroute the three nets to see whether the router would draw the
rings again. The check lists rings by metal alone and says nothing about
their current; none of the three carries a clock.
