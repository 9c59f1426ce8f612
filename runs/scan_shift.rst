Scan shift through the eight chains
===================================

``make scan-shift`` runs ``tests/scan_shift_tb.sv`` in the simulator on the
scan-stitched netlist, with the kit's cell and SRAM models and no delays. The
block is held in shift (``test_mode`` = 1, ``scan_en`` = 1, ``rst_core_n``
high) with a 40 ns clock, the 25 MHz shift clock. Each chain gets its own
pseudo-random pattern at ``scan_in[i]`` for 3,000 cycles. Every flop starts
unknown, so the number of unknown samples at ``scan_out[i]`` is the chain's
length, and from then on each sample must equal the bit shifted in that many
cycles before. The run fails when a chain has no length, when fewer bits come
out than the chain holds, on any wrong bit, or when the chains together do
not hold every flop of the netlist (counted from its cell instances).

Result
------

Run on the placed netlist ``3_place.v`` (69,170 instances, 10,692 flops) of
the flow through placement, on commit 1cb4072 with the check's files added.
The netlist is the variable ``CHECK_NETLIST``, so the routed netlist is
checked with ``make scan-shift CHECK_NETLIST=build/brx/final/brx.v``.

=====  ======  =============  =====
Chain  Length  Bits compared  Wrong
=====  ======  =============  =====
0      1,336   1,664          0
1      1,337   1,663          0
2      1,336   1,664          0
3      1,337   1,663          0
4      1,336   1,664          0
5      1,337   1,663          0
6      1,336   1,664          0
7      1,337   1,663          0
=====  ======  =============  =====

The chains hold 10,692 flops, all of the netlist's, and the lengths agree
with the stitching report of the placement. The run takes about 2 s. The
finished netlist of the flow (``final/brx.v``, after the clock tree, routing
and the hold ECO) gives the same eight lengths with no wrong bit.

Seen to fail
------------

Two broken copies of the same netlist were run with
``make scan-shift CHECK_NETLIST=<copy>``:

* one flop taken out of its chain, by giving the next flop the scan data of
  the one before it. Chain 6 then measured 1,335 flops and the check failed
  with ``chains hold 10691 flops, the netlist has 10692``;
* the scan data input of one flop tied to ``1'b0``. Chain 0 then measured
  883 flops, 1,069 of 2,117 bits came out wrong, and the check failed.

Not checked
-----------

The run shifts only. Capture cycles, the reset in test mode and the shift
timing are left to the timing sign-off in the ``shift`` mode. The netlist runs
without delays, so hold races along the chains are not seen here either.
