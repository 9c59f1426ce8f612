Area recovery for release 2.0
=============================

Release 1.1 had 59,137 logic cells by sign-off's count, against a plan of
about 31,000 and within 5% of the cells ceiling. The first synthesis had
named two causes: the SISO decoder's window storage (about 100 trellis steps
in flight with a 24-bit tag each, the branch inputs of three windows and the
forward metrics of one window, all in flops) and the channel estimator's
arithmetic. Release 2.0 recovers area in the RTL with every result
bit-exact: the model and ``tests/cases/`` are byte for byte those of ECO 1,
the testbench's twelve runs pass, and ``burst_cycles`` stays at 19,329.

Cells below are from ``make synth`` at each commit (``flow/cell_counts.py``
on the synthesized netlist). Logic counts every cell but buffers, flops
and clock gates; sign-off's count of logic cells is logic, flops and gates
together. Units that no change touched move by up to 60 cells from one
synthesis to the next.

What the cells were
-------------------

Synthesis keeps every register with its enable (``set_keep_registers``,
which the register check of sign-off needs), and it infers a clock gate for
few of them (37 gates for 167 bits in release 1.0's synthesis log). Every
other flop that holds its value costs a multiplexer, in practice an
``a22oi`` and an inverter beside the flop. The SISO's buffers alone had
5,984 such flops, each written once in 32 cycles, and release 1.0's SISO had 8,662
``a22oi`` cells. This, more than the bit count itself, was the excess.

Changes
-------

.. list-table:: Block synthesis after each change
   :header-rows: 1
   :widths: 40 12 12 10 14 14

   * - Commit, change
     - Logic
     - Flops
     - Gates
     - Logic + flops + gates
     - Saved
   * - 53caaf0, release 1.1's function in ``rtl/``
     - 48,169
     - 10,914
     - 56
     - 59,139
     -
   * - trial, SISO buffer rows behind clock gates
     - 35,672
     - 10,914
     - 120
     - 46,706
     - 12,433
   * - e375e60, SISO row gates, 10-bit tag, step index from the schedule
     - 35,425
     - 9,542
     - 120
     - 45,087
     - 1,619
   * - f849a03, estimator group gates and one divider
     - 34,862
     - 9,533
     - 130
     - 44,525
     - 562

The row gates (one ``clock_gate`` a row in both window buffers, 64 in all)
took the multiplexer off 5,984 buffer flops and saved 12,199 cells in the
SISO, most of the recovery. Regenerating the step index and keeping only La
or pi(k) in the tag cut the branch buffer from 3 x 39 to 3 x 25 bits a row
(1,344 flops and their read multiplexers, 1,696 cells). The estimator's ten
group gates took the multiplexers off 461 flops that are written a few
times a burst, and the shared divider removed a second one, 660 cells in
all. The rest of the block moved by less than synthesis noise.

.. list-table:: Cells, flops and area by unit
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Unit
     - 1.1 cells
     - 2.0 cells
     - 1.1 flops / gates
     - 2.0 flops / gates
   * - ``siso_decoder``
     - 30,965 (554,038 um2)
     - 14,709 (361,269 um2)
     - 6,828 / 1
     - 5,456 / 65
   * - ``channel_estimator``
     - 9,549 (120,004 um2)
     - 8,698 (112,469 um2)
     - 721 / 1
     - 712 / 11
   * - ``burst_detector``
     - 10,414 (148,656 um2)
     - 10,355 (148,824 um2)
     - 1,225 / 16
     - 1,225 / 16
   * - ``soft_demapper``
     - 6,158 (77,954 um2)
     - 6,096 (77,495 um2)
     - 483 / 1
     - 483 / 1
   * - ``sample_input``
     - 3,628 (70,007 um2)
     - 3,639 (70,479 um2)
     - 959 / 2
     - 959 / 2
   * - ``turbo_control``
     - 1,191 (18,915 um2)
     - 1,185 (19,024 um2)
     - 203 / 1
     - 203 / 1
   * - other units and top
     - 2,792 (41,681 um2)
     - 2,748 (41,030 um2)
     - 495 / 34
     - 495 / 34
   * - **block**
     - **64,697 (1,035,255 um2)**
     - **47,430 (834,590 um2)**
     - **10,914 / 56**
     - **9,533 / 130**

Cells here include buffers. The SISO's area fell by 35% and the block's
standard-cell area by 19%.

Tried and not kept
------------------

In the estimator, against the kept version (logic cells, area):

* a complex multiply with three multipliers: +35 cells, -381 um2, and +49
  cells, +51 um2 with registered pre-adders;
* normalization on an 11-bit window (exhaustively equal): +19 cells,
  +268 um2, since synthesis already prunes it;
* the divisor computed without its register: +45 cells, worse slack;
* a 20-bit registered divisor: +32 cells, +782 um2;
* two dividers, each behind its own gate, in place of the shared one:
  +57 cells, +9 flops, +1,352 um2.

The per-symbol phase multipliers (about 1,600 cells) and the complex
rotation (about 1,500) stay. QPSK requests come every cycle, so the
rotation runs at one result a cycle and has nothing to share with. An
incremental phase line without multipliers would need the requests in
order, and the interface lets them come in any order, which the symbol
path unit test checks with jumps, so it was not built.

Not done
--------

The detector (1,225 flops), the input unit (959) and the demapper (483)
still hold registers with enable multiplexers. They were left alone since
the target was met without them and neither cause of the record lies
there.
