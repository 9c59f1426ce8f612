Sign-off run 3
==============

The third whole sign-off ran on the layout of commit 28aeacf, with the clock
tree's fanout fix of run 2, again without the kit's extra DRC rules.
Electrical passed; one slack item failed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 254 s
   FAIL  slack        41 of 42 items passed, 265 s
           fail removal/shift/fast_1p32V_m40C: -0.004974 ns (at least 0), rst_core_n to
           u_reset_sync.stage1$_DFF_PN0_/RESET_B; 2 of 1238 endpoints miss, by 0.009787 ns in all

Cause
-----

In shift mode the reset pin is an ordinary input with a minimum delay of
zero from the mean clock arrival, and it has a removal check at every flop
it clears. The two synchronizer flops are clocked about 0.05 ns after the
mean at the fast corner, and the pin reached their clear pins through one
buffer, so the release came 5 ps too early once the fanout fix had moved
the tree by a few picoseconds. The functional repair of the flow never sees
this check, since the functional constraints take the reset pin's hold and
removal out (the release goes through the synchronizer there).

Fix
---

The clock-tree stage puts a ``sg13g2_dlygate4sd3_1`` in front of the two
synchronizer clear pins alone and keeps repair from removing it (commit
be868f1). The rest of the reset tree, which the test bypass drives in shift
mode, already met removal.

============================================  ========  ========
Figure, fast corner, shift mode               Run 3     Rebuilt
============================================  ========  ========
removal slack at the synchronizer (ns)        -0.005    +0.25
setup WNS, flow, slow corner, func (ns)       2.081     2.081
hold WNS, flow, fast corner, func (ns)        0.101     0.101
============================================  ========  ========

The rebuilt figure comes from the layout tool with the kit's extraction
rules, in a session of the shift constraints; the next whole run measures
it again.
