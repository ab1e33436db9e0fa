S11: release run of release 1.3 (the error-mask ECO)
====================================================

A clean clone of commit 207f51f ran ``make release SIGNOFF_JOBS=14``, with
its build folder on /var/cache. The run rebuilt release 1.2 from the RTL,
applied the error-mask ECO, wrote the ECO's hand-off views, ran the whole
sign-off of ``isu_eco`` and then ``isu_900_eco`` on the ECO's layout with the
release bars and the frozen table against release 1.2's DEF, and then the
own checks on the ECO's layout (``make eco-own-checks``). It took
98.5 minutes.

Layouts
-------

Release 1.2's DEF came out bit for bit equal to the released one (md5
a00afa28...), and the ECO's DEF equal to run R1's (md5 3f246d81...), so
every figure of R1 holds for this layout. The ECO's views were rebuilt and
the rebuilt check passed at both levels.

Verdicts
--------

.. code-block:: none

   SIGNOFF FAIL isu_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults
   SIGNOFF FAIL isu_900_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

At both levels every other check passed, the record check at 22 of 22
against the figures of R1, and the equiv check reported 8 of 7,462 register
next states undecided (``u_freelist.signature[0..6]``,
``u_error.err_report[2]``), as in R1. Bench, coverage, mutants and gatesim
passed with the fixed bench at both levels (the 800 MHz level: 100% of lines
and branches, 28 of 30 mutants and 20 of 20 in control).

The equivalence check is on signoff/pending with a reason that starts with
``tool:`` (runs/r1_error_mask.rst), and the release bars allow nothing open,
so neither level is signed off.

Own checks
----------

All passed on the ECO's layout:

* ``make eco-check``: 12 of 12, with 133 spares taken and 16 chains of 465;
* ``make eco-scan``: scan shift through the 16 chains, 5,123 cycles at 10 ns;
* ``make eco-xprop``: no x or z on the control outputs of the patched RTL
  from cycle 2 after reset;
* ``make eco-clock-report``: skew 23.6 ps at SS, port registers within 8.4 ps
  of the mean;
* ``make eco-masks``: M2 to M7 and V1 to V6 in 274 nets;
* ``make eco-cones``: 8 of 8 cones as in release 1.2, and the bad copy
  failed it.
