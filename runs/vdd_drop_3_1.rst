VDD drop of release 3.1
=======================

Sign-off's static VDD drop went from 0.036% on release 3.0 to 0.074% on
release 3.1 with the same die, pins and grid. We traced it in sign-off's
own voltage and current tables of both release runs (commits 0782c59 and
cfc7f8a), with the final DEFs and sign-off's power tables of the same runs.

In both releases the worst VDD node is at the far west end of a Metal1 rail
in the west command-pipe stage. Release 3.0's is ``FILLER_214_0`` at
(11.04, 824.04) um and release 3.1's is ``FILLER_203_0`` at (10.56, 778.68)
um, both on Metal1 and on the same node as the stage's flops beside them
(``west_data[1]`` and ``west_data[25]``). No Metal5 or TopMetal1 of VDD lies
over the stage, so each of its rails is fed only from its east end, at the
first VDD strap and via stack at x = 60.36 um, about 50 um away. The grid is
the same in both layouts (the special nets of the two final DEFs are
identical line for line), and so are sign-off's 39 TopMetal1 source boxes and layer
resistances in its generated IR scripts. The power that those scripts give
the solver equals the power table of each run (25.207 and 23.305 mW).

The rise is confined to two rails. Sign-off's voltage table of release 3.1's
run has a lower median and 99th percentile than release 3.0's, and all 44
nodes above 0.05% lie on the adjacent rails at y = 778.68 and 786.24 um in
the middle of the stage. Along each of them the voltage steps by 0.514 and
0.465 mV within less than 2 um (at x = 56.1 and 53.7 um), while no other
step along any rail of either run exceeds 0.14 mV. Sign-off's current table
puts about 39 and 36 uA through these steps, so each acts as a resistance
of about 13 ohm, as much as 43 um of the rail itself (0.31 ohm/um). West
of the steps the two rails sit at 0.71 to 0.88 mV. The drop at their via
stacks is 0.249 and 0.229 mV, no higher than release 3.0's 0.253 mV at its
worst rail, and the current fed into the west end of the worst rail rose
only from 38.7 to 40.6 uA.

At each step the VDD pin tab of a through-bus input buffer in the row above
(``input8553`` and ``input8584``, mirrored ``sg13g2_buf_1``) overlaps the
rail 5 nm beside a tab of a clock-tree buffer in the row below
(``clkbuf_5_0_0_clk_core`` and ``clkbuf_5_1_0_clk_core``, ``sg13g2_buf_4``).
The solver merges the rail with the cells' pin shapes and cuts the result
into rectangles at every vertical edge, so the rail there crosses two
slices 5 nm wide, and the resistors of the current table pass through the
tab nodes. We read this from the tables and from the solver's published
source, and did not confirm it with a run of the solver. Release 3.0 had the
same pattern with 45 nm offsets (``sg13g2_dlygate4sd3_1`` input buffers
against leaf buffers), which cost up to 0.09 mV per rail and lay on its two
worst rails too. Both layouts hold about 340 such edges under 10 nm across
the die, but elsewhere rails are fed from both sides and carry little
current. The slice is a feature of the model, since the metal itself is
continuous.

Two changes of release 3.1 brought these cells together. The new always-on
clock tree ends its west branch in a column of level 4 to 8 buffers
(``clkbuf_4_0_0`` to ``clkbuf_8_1__f``) at x = 50.4 to 56.6 um beside the
stage, where release 3.0 had one ``sg13g2_buf_8`` and leaf buffers. The
lower hold aims left the stage's input buffers as ``sg13g2_buf_1`` (64 of
them west of the strap, against 68 ``sg13g2_dlygate4sd3_1``) and put 136 of
the 260 hold buffers there. The 5 nm offset itself is chance, because a
mirrored ``sg13g2_buf_1`` that stands exactly 2.40 um (five sites) east of an
unmirrored ``sg13g2_buf_4`` in the facing row lines up that way. The root gates stay far
off (the nearest clock gate is 275 um away), and the bus spacing changes
only signal wiring, which the VDD analysis does not see. The real load grew by much less. West of the strap the
stage draws 858 uW against 785 uW, with 118 uW in 19 clock buffers (89 uW
in 11) and 64 uW in hold buffers, and 28 uW less in its input buffers and
other logic. The stage's other 19 rails end at 0.309 mV on average, against
0.282 mV on the same rails of release 3.0, and the worst of them is at
0.389 mV (0.032%). We have not tried a fix.
Moving either cell by one site would remove the slice.

=======================================  ======================  ======================
Figure                                   Release 3.0             Release 3.1
=======================================  ======================  ======================
worst VDD drop                           0.427 mV (0.036%)       0.882 mV (0.074%)
distance to the first VDD strap          49.3 um                 49.8 um
median / 99th / 99.9th percentile        26 / 154 / 263 uV       23 / 148 / 316 uV
nodes above 0.03% / 0.05%                31 / 0                  122 / 44
cell power within 30 / 100 um            118 / 618 uW            133 / 850 uW
power density within 30 / 100 um         41.9 / 19.7 mW/mm2      47.0 / 27.1 mW/mm2
stage power west of the first strap      785 uW                  858 uW
largest step along a rail of the stage   0.087 mV (45 nm)        0.514 mV (5 nm)
worst node off rails 778.68 and 786.24   0.427 mV                0.389 mV
=======================================  ======================  ======================

The die averages 7.9 and 7.3 mW/mm2. The 100 um circle of release 3.1
holds 72 of the stage's 73 flops against 54, because its worst node is near
the middle of the stage and release 3.0's near its upper end. The stage
itself covers the same rows in both. The current table does not balance at
the tab nodes, so we used its currents only on plain rail segments and via
stacks. The drop without the slices is an estimate from the voltage table,
and the solver was not run again.
