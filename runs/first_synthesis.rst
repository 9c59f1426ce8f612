First synthesis and the lane count
==================================

The first synthesis of the whole block, with every unit at full size, was run
at commit 5c92397 with four and with three correlator lanes (``make synth
LANES=4`` and ``LANES=3``, slow corner, 10 ns, clock gating on, registers
kept). Cells are counted in the flat netlist by the unit that each cell came
from (``flow/cell_counts.py``).

.. list-table:: Cells by unit (all cells, buffers included)
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Unit
     - 4 lanes
     - 3 lanes
     - Flops (3 lanes)
     - Plan
   * - ``burst_detector`` with its lanes
     - 12,471
     - 9,679
     - 1,127
     - 8,900 (4 lanes)
   * - ``siso_decoder``
     - 31,005
     - 30,977
     - 6,828
     - 10,000
   * - ``channel_estimator``
     - 8,573
     - 8,532
     - 597
     - 3,500
   * - ``soft_demapper``
     - 6,124
     - 6,166
     - 483
     - 5,000
   * - ``sample_input``
     - 3,477
     - 3,450
     - 959
     - 1,800
   * - ``turbo_control``
     - 1,188
     - 1,180
     - 203
     - 1,000
   * - ``crc_check``
     - 667
     - 636
     - 54
     - 1,300
   * - ``decoded_output``
     - 505
     - 502
     - 104
     - 500
   * - ``capture_control``
     - 280
     - 281
     - 70
     - 500
   * - ``command_pipe``
     - 146
     - 146
     - 146
     - 300
   * - wrappers and top level
     - 1,196
     - 1,193
     - 121
     - 300
   * - **total**
     - **65,632**
     - **62,742**
     - **10,692**
     - **31,000**

Without buffers and tie cells the totals are 60,138 (four lanes) and 57,500
(three lanes) logic cells.

Decision
--------

The plan sets the lane count to the value from 3 to 6 that brings the block
nearest 31,000 cells. Both counts are far above it, and three lanes is the
nearer, so ``LANES`` is 3. A lane costs about 2,900 cells, so no lane count in
the range reaches the plan: the plan's size is corrected to the measured one
rather than cutting or padding the design.

Most of the excess is storage in the SISO decoder. Its window buffers hold
about 100 trellis steps in flight with a 24-bit tag each (2,304 flops), the
branch inputs of three windows, and the forward metrics of one window
(2,560 flops). No SRAM is planned for them. The estimator's per-symbol phase
multipliers and complex rotation (about 28,000 um2) make up most of its
excess. Both are listed as open in the README.

With three lanes the grid holds at most 30 hypotheses and a full search takes
10 x 33 x 32 = 10,560 cycles. The workload run measured 19,109 cycles a burst
(``FIGURE burst_cycles``), within the requirement's bound for three lanes
(34,000 / 3 + 4 x 2,300 = 20,533, and at most 20,000 for 5,000 bursts/s). The
locked goal of 17,700 cycles is the four-lane figure, so that goal stays open.
