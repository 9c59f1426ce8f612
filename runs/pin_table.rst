Pins frozen at release 1.0
==========================

Up to release 1.0 the floorplan gave each interface a stretch of its edge
and the pin placer chose the positions within it at every run, with only
``clk_core`` fixed. A new netlist would have moved pins under the chip's
floorplan, and only the committed LEF's rebuilt check would have seen it.

``flow/pin_table.py`` read the PINS section of release 1.0's routed DEF
(commit 3ecc456, the build that sign-off run 6 and the release run judged)
and wrote ``flow/brx_pins.csv`` once: port, layer, edge, centre and size of
each of the 246 signal pins. The floorplan now reads the table, stops on a
port of the netlist that has no row or a row that names no port, and places
every pin with ``place_pin`` at its centre and size. The floorplan check
holds every placed signal pin to the table (layer, centre and size within
0.5 nm) and fails on a pin missing from either side.

Rebuild
-------

The flow was run from synthesis to the views on commit e08931c's scripts
at eight threads. Every figure of the stages came out as in release 1.0,
and the DEF differs only in the 245 signal pins that are now FIXED where the
placer had left them PLACED (``clk_core`` was FIXED before too). The built
LEF and both Liberty views are byte-equal to the committed ``views/``.

==============================  ===========  ===========
Figure (ECO stage)              release 1.0  rebuild
==============================  ===========  ===========
setup WNS, slow (ns)            1.978        1.978
hold WNS, fast (ns)             0.104        0.104
hold WNS, slow (ns)             0.348        0.348
area (um2)                      1,900,314    1,900,314
router markers                  0            0
wiring faults                   3            3
LEF against ``views/brx.lef``   equal        equal
==============================  ===========  ===========

Seen to fail
------------

The floorplan check was run on the rebuilt placement with a copy of the
table in which ``s_axis_tdata[0]`` had moved one site east:

.. code-block:: text

   FAIL  246 signal pins as the frozen pin table gives them
         s_axis_tdata[0] at Metal2 (1257.600, 0.360) size 0.200 x 0.720, table Metal2 (1258.080, 0.360) size 0.200 x 0.720
   1 failed

The floorplan stage, run in a scratch copy of the scripts, stopped on a
table without the ``cmd_in_valid`` row and on one with an extra row:

.. code-block:: text

   Error: floorplan.tcl, 169 floorplan: port cmd_in_valid is missing from the pin table
   Error: floorplan.tcl, 176 floorplan: the pin table names s_axis_tspare, which the netlist lacks

Not checked
-----------

The table fixes positions, not which net a pin carries; the netlist's port
names do that. The stretches that the floorplan computes are still checked
by edge and layer, but no longer used to place pins.
