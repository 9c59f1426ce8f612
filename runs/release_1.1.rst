Release 1.1
===========

Release 1.1 is commit c6c5eb0. It holds release 1.0's RTL and flow with the
pins placed from the frozen table, hand-off constraints whose port delays
are numbers, a four-state run of the final netlist, a clock trace of the
through-bus flops, the bin study, and ECO 1, which edits the routed
database of release 1.0 so that the detector chooses its window by score
(*ECO 1: the detector's window choice*).

The release run
---------------

The commit was cloned into an empty checkout beside the lock and ``make
signoff THREADS=8`` was run there. It built release 1.0's layout from
``rtl/``, ran its sign-off and own checks, then applied ECO 1 in the copy,
edited that layout, and ran the ECO's sign-off, own checks and bin study:

.. code-block:: text

   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS brx_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   (own checks and power windows of both, the bin study: all passed; make ended without error)

``signoff run signoff/brx.toml --release --out build/signoff/release`` in
the same checkout, after the ECO's sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   SIGNOFF PASS brx: 31 passed; not applicable: frozen, levels, faults

Own checks
----------

Every own check passed on both layouts. The ECO's own checks ran in the
patched copy (``make eco-checks``), three at a time.

====================================  =======================  =======================
Check                                 brx (1.0 RTL)            brx_eco1
====================================  =======================  =======================
scan shift, 8 chains                  10,816 flops, pass       10,914 flops, pass
four-state reset, RTL                 2 runs, pass             2 runs, pass
four-state reset, final netlist       2 runs, pass             2 runs, pass
gating share, through-bus on clock    99.82%, 146 of 146       99.82%, 146 of 146
clock tree, widest fanout             8                        8
views and hand-off constraints        134 of 134               134 of 134
power ratios, own check               34.1% / 6.3% / 5.9%      34.0% / 6.2% / 5.8%
power ratios, sign-off's method       34.1% / 6.1% / 5.7%      34.0% / 6.0% / 5.6%
bin study                             not run (fails on 1.0)   pass, 6,000 bursts
====================================  =======================  =======================

The power ratios are quarter load, idle and idle without slots, against
the full-load cell power. ``make ci`` on the same commit in another clean
checkout gave ``7 passed, 0 failed`` in 8 minutes, beside the release runs.

Figures
-------

The release layout's figures equal those of release 1.0 (sign-off run 6),
since the frozen pins land where the placer had put them.

==============================  ===============  ===============
Figure                          brx (1.0 RTL)    brx_eco1
==============================  ===============  ===============
setup, func / shift, slow (ns)  2.126 / 18.183   0.322 / 18.027
hold, fast / slow (ns)          0.103 / 0.361    0.103 / 0.335
clock latency / skew (ns)       1.577 / 0.371    1.583 / 0.371
port skew (ns)                  0.261            0.256
logic cells / flops             58,418 / 10,816  59,137 / 10,914
utilization                     54.7%            55.2%
power, full load, typical (mW)  36.33            36.95
static drop                     0.03%            0.03%
lines / branches covered        99.2% / 98.8%    99.2% / 98.8%
mutants caught                  28/30, 17/20     27/30, 17/20
burst cycles, full load         19,329           19,329
==============================  ===============  ===============

Power by sign-off's method at the typical corner, ECO 1 layout, from the
workload's windows (the SRAM share rests on the kit's typical model and is
an estimate):

==============  ========  ========  ========  =====
Window          cells     SRAMs     total     ratio
==============  ========  ========  ========  =====
full load       33.564    3.383     36.947
quarter load    11.408    0.439     11.847    34.0%
idle            2.025     0.028     2.052     6.0%
idle, no slots  1.893     0.002     1.895     5.6%
==============  ========  ========  ========  =====

Figures are in mW; the ratios take the cells' power against full load.

Not run
-------

The ECO configuration runs in the patched copy, which has no lock beside
it, so its lock check does not apply; ``--release`` was run for ``brx``
only. The kit's extra DRC rules are not part of the release runs; they ran
apart on one core, on the frozen-pin layout and on the ECO's GDS (*The
kit's extra DRC rules*). The ECO's timing views are built by ``make
eco-views`` but not committed: ``views/`` keeps release 1.0's, which the
main configuration's rebuilt check holds equal.
