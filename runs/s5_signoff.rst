S5: whole sign-off of the S4 design from a clean clone
======================================================

A fresh clone of commit 98fb72d ran ``make signoff SIGNOFF_JOBS=6``: the
trimmed views, synthesis, the whole flow to the GDS with the hold ECO stage,
the sign-off and the project's own checks. Since S4 the commits changed only
documents, the run records and the stage that the clock report reads. The run
decided that the design of S4 rebuilds from a clean checkout to the same
layout and figures, and it is the first run whose record check compared the
figures that S4 wrote.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals S4's: setup +86.9 ps at SS, hold +11.1 ps at FF, drop
2.55% and 2.30%, 33.4 mW, 47,864 synthesized and 59,142 placed cells, 100% of
lines and branches, mutants 27 of 30 and 20 of 20. The record check compared
21 figures with runs/signoff.csv and found all within 2%. The own checks
passed again: floorplan 10 of 10, the scan shift of 16 chains, the four-state
reset simulation and the clock report. The sign-off took 45 minutes.
