S3: whole sign-off from a clean clone
=====================================

A fresh clone of commit c419088, with an empty HOME, ran ``make signoff
SIGNOFF_JOBS=6``: the trimmed views, synthesis, the whole flow to the GDS,
the sign-off and the project's own checks. Since S2 the commits added the
hand-off views, left the input drivers out of the constraints when a timing
view is written (the sign-off and the flow never set that switch), and made
the flow's stamps follow the shared constraints file. The run decided that
these changes leave the layout and the sign-off as they were and that the
flow rebuilds from a clean checkout.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals S2's: setup +91.6 ps at SS, hold +16.0 ps at SS and
+7.6 ps at FF, drop 2.26%, 30.9 mW, 51,546 placed cells, skew 19.0 ps, port
skew 8.6 ps, branch coverage 100%, mutants 29 of 30. The record check
compared 21 figures with runs/signoff.csv and found all within 2%. The own
checks passed again: floorplan 10 of 10, the scan shift of 16 chains, the
four-state reset simulation and the clock report. The sign-off took 46
minutes and the flow before it about 5.
