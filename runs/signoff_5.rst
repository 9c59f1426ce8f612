Sign-off run 5
==============

The fifth whole sign-off ran on the layout of commit 4e42d15: the RTL with
the four-block estimator (frozen again at 88b3331), the twelve bench runs of
commit edf3daf, and the tree stage that puts a delay cell in front of each
net of the reset synchronizer's clear pins. It ran with ``--record`` and
without the kit's extra DRC rules. It ends SIGNOFF OPEN: every check
passes, and the throughput goal, which the lock states for four lanes, is
on the pending list.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 19 s
   PASS  slack        42 of 42 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 294 s
   PASS  gatesim      24 of 24 items passed, 507 s
   PASS  drc          3 of 3 items passed, 1955 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_burst_cycles: 19329 (at most 17700)
   SIGNOFF OPEN brx (not signed off): 28 passed; open: goals

==========================================  ==============  ==============
Figure                                      Run 4           Run 5
==========================================  ==============  ==============
setup slack, func, slow corner              +2.052 ns       +1.943 ns
setup slack, shift, slow corner             +18.097 ns      +23.884 ns
hold slack, worst (fast corner)             +0.094 ns       +0.059 ns
clock latency, skew, port skew (slow)       1.757, 0.284,   1.868, 0.241,
                                            0.191 ns        0.121 ns
logic cells, registers                      57,447, 10,692  58,163, 10,816
utilization                                 54.8%           54.6%
static IR drop                              0.05%           0.04%
power, full-load window, typical corner     36.8 mW         37.0 mW
lines and branches covered                  99.3%, 98.7%    99.2%, 98.7%
mutants caught (all, control)               93.3%, 80.0%    93.3%, 85.0%
``FIGURE burst_cycles``                     19,109          19,329
==========================================  ==============  ==============

The worst setup path is inside the demapper, the worst hold path runs from
``scan_in[4]`` into the estimator's CORDIC at the fast corner. The gate-level
runs now cover twelve bench runs from four starts each. The mutant
survivors are listed in the verification document: the estimator's stage
register without its reset is new, and the symbol-path unit test kills it.
The figures are in ``runs/signoff.csv``. The whole run took 32 minutes.
