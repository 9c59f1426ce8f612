Sign-off run 4
==============

The fourth whole sign-off ran on the layout of commit be868f1, with the
reset synchronizer's delay cell of run 3, with ``--record`` and without the
kit's extra DRC rules. It ends SIGNOFF OPEN: every check passes, and the
throughput goal, which the lock states for four lanes, is on the pending list.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  gatesim      18 of 18 items passed, 690 s
   PASS  drc          3 of 3 items passed, 1867 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN brx (not signed off): 28 passed; open: goals

==========================================  ==============
Figure                                      Run 4
==========================================  ==============
setup slack, func, slow corner              +2.052 ns
setup slack, shift, slow corner             +18.097 ns
hold slack, worst (func, fast corner)       +0.094 ns
clock latency, skew, port skew (slow)       1.757, 0.284, 0.191 ns
logic cells, registers                      57,447, 10,692
utilization                                 54.8%
static IR drop                              0.05%
power, full-load window, typical corner     36.8 mW (macros 3.5 mW)
lines and branches covered                  99.3%, 98.7%
mutants caught (all, control)               93.3%, 80.0%
==========================================  ==============

The figures are recorded in ``runs/signoff.csv``. The whole run took 31
minutes while the own checks ran beside it.
