The kit's extra DRC rules
=========================

Sign-off runs the kit's main DRC deck on every run and leaves the maximal
rule set out at this size, as a release does. It ran once, on the first
whole sign-off, and the release 1.0 GDS was checked without it. We ran it
again, with ``[decks] extra_rules = true`` in a copy of the configuration,
as ``signoff run COPY --only drc -j 1`` beside the other work of the day.

Layout of the frozen pins
-------------------------

The GDS of the build with the frozen pin table (commit e08931c's scripts,
the layout of release 1.0 with its pins fixed) passed:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 6993.48 seconds
   PASS  drc          3 of 3 items passed, 8864 s

The maximal set alone took 117 minutes on one core, the main deck's front
end 9, back end 10 and wells 6. No marker was found, so there was nothing
to fix.

Layout of ECO 1
---------------

The ECO's GDS (commit 8fc59a8, run eco1-5, the same DEF as release 1.1's
run eco1-6) passed as well:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 7423.01 seconds
   PASS  drc          3 of 3 items passed, 9327 s

Release 2.0
-----------

Release 2.0's GDS (the layout of commit 9e3abaf, the same DEF as the
release run of commit 0a0f653), spare cells included, passed too:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 6557.37 seconds
   PASS  drc          3 of 3 items passed, 8022 s

Release 3.0
-----------

Release 3.0's GDS (the layout of commit 31c7158, the same DEF as the
release run of commit 0782c59), on the smaller outline, passed as well:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 6259.27 seconds
   PASS  drc          3 of 3 items passed, 7760 s

Release 3.1
-----------

Release 3.1's GDS (the layout of commit 9c6711e, the same DEF as the
release run of commit cfc7f8a), with its root-gate cluster and the
through-bus at twice the spacing, passed as well:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5277.33 seconds
   PASS  drc          3 of 3 items passed, 6394 s

Release 4.0
-----------

Release 4.0's GDS, a copy of the one that the release run of commit
51c4630 built (the layout closed at 8 ns, with the 51 read-clock buffers
and the through-bus rule on every branch), passed as well. It ran on one
core while the release run's sign-off and power windows shared the
machine:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5511.36 seconds
   PASS  drc          3 of 3 items passed, 6911 s

Release 4.1
-----------

Release 4.1's layout passed too: the release run's GDS of commit b3af36e,
with the reset fix, run from that checkout with a copy of the
configuration, on one core beside the release's other work:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 4856.54 seconds
   PASS  drc          3 of 3 items passed, 5968 s

===============  =============  =============  =============  =============  =============  =============  =============
Run              frozen pins    ECO 1          release 2.0    release 3.0    release 3.1    release 4.0    release 4.1
===============  =============  =============  =============  =============  =============  =============  =============
maximal set      0 markers      0 markers      0 markers      0 markers      0 markers      0 markers      0 markers
main deck        0 markers      0 markers      0 markers      0 markers      0 markers      0 markers      0 markers
time, one core   148 min        155 min        134 min        129 min        107 min        115 min        99 min
===============  =============  =============  =============  =============  =============  =============  =============

Not checked
-----------

Density rules were not run (``note: density was not checked``), since the
block has no fill of its own. The SRAM macros are the kit's black boxes,
not checked inside.
