Integration notes
=================

The brx block is delivered as one hard macro with its GDS, a LEF abstract,
Liberty timing views for the slow and fast corners, the final netlist, its
SPEF and the SDC of each mode. ``make views`` writes them into
``build/brx/views/``.

Outline and pins
----------------

The die and core outlines are in the LEF abstract and the run records. The
pins sit on the edges that the interface gives: ``cmd_in_*`` on the west
edge, ``cmd_out_*`` on the east edge, the sample interface, clock, reset and
scan inputs on the south edge, the decoded output and the scan outputs on the
north edge. Signal pins are on Metal2 to Metal5. The block's supply pins are
its vertical TopMetal1 stripes (``VDD`` and ``VSS``). Nothing is drawn on
TopMetal2, which is free for the chip's grid and routing over the block.

Clock, reset and modes
----------------------

``clk_core`` is the only clock. The block's tree starts at the pin, so the
chip clock must arrive there with the skew budgeted for the block's
neighbours. The port budgets (4.5 ns on the sample interface, 4.0 ns on the
decoded output, 5.0 ns each way on the through-bus) count from the mean
clock arrival inside the block, which the Liberty views state as the clock
pin's insertion delay.

``rst_core_n`` may be asserted at any time. It is released through a two-flop
synchronizer, so the block leaves reset on the second rising clock edge after
the pin rises. In scan modes (``test_mode`` = 1) the pin drives the reset
directly.

Scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``, of 1,352
flops each. Shift runs at 25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1.
Every clock gate opens with ``scan_en``.

Power
-----

Static drop in the block is at most 2.5% of the supply on each rail, fed from
the TopMetal1 stripes. The chip's own drop above these stripes comes on top,
so the chip's budget must leave room for the block's share. Power figures
for full load, quarter load and idle are in the README and the power run
record, at the typical corner.

Known limits
------------

- The Doppler rate is only weakly resolved by the 32-symbol pilot: bins
  closer than about 2^-10 cycle per symbol squared are not reliably told
  apart, and a burst found one rate bin away may fail to decode. Grids should
  keep their rate step at or above that.
- The estimator follows a frequency up to 1/32 cycle per symbol beside the
  detector's hypothesis, so frequency bins may be up to 1/16 cycle per symbol
  apart. A residual Doppler rate of more than about 8 x 2^-24 cycle per
  symbol squared bends the phase of a full burst too far.
- Bursts use the block's own pilot layout: the 32-symbol preamble and four
  8-symbol blocks among the data (see the interface). 16-APSK bursts near
  their decoding threshold lose a fraction of a dB against a pair of
  32-symbol pilot blocks on the grid (``runs/off_grid.rst``).
- The permutation table must hold a permutation of 0 to K-1 in its first K
  entries before any burst is decoded. It is not checked.
- Two entries of a permutation payload word may be lost if reset comes within
  two cycles of the word's acceptance.
