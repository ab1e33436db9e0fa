S12: release run of release 1.4
================================

A clean clone of commit 2367b69 ran ``make release SIGNOFF_JOBS=14``, with its
build folder on /var/cache. The run built release 1.4 and, beside it, release
1.2 (``make -j2 handoff base-layout``), checked release 1.2's DEF
(``make check-base-layout``), and started the whole sign-off of ``isu`` with
the release bars at 6 jobs, to be followed by ``isu_900`` at 14 jobs and the
own checks.

Layouts
-------

.. code-block:: none

   09fb945fdbade6c8ae135a8d140f8cdf  build/flow/final/isu.def       (release 1.4, equal to R2's)
   a00afa28fe8190b178cb820441ddb0b2  build/flow_1.2/final/isu.def   (release 1.2)
   base layout: build/flow_1.2/final/isu.def is release 1.2's (md5 a00afa28fe8190b178cb820441ddb0b2)

Sign-off of isu
---------------

Every check that had ended when this record was written passed:

.. code-block:: none

   PASS  lock rebuilt placement size structure design grid frozen lvs crossings electrical
         parasitics slack corners equiv exceptions clocks constrained sdc macros power ir
         coverage routing rtl bench gatesim drc mutants goals
   N/A   antenna (the kit has no antenna rules), levels (no hardened block inside)
   PASS  ir: VDD 2.49% (17.4 mV), VSS 2.28% (16.0 mV)
   PASS  mutants: 28 of 30 caught, 20 of 20 in control
   PASS  drc: the deck ran on 47 of the die's 231 windows; 36764 markers lie in 12 rules
         that stock blocks break too, and are not judged
   PASS  rtl: 34 of 24002 compare points rest on 20000 random cycles

At 6 jobs the run is about twice as slow as R2's first whole run at 12 jobs
(macros at 4,171 s against 2,148 s). The faults and record checks of
``isu``, the sign-off of ``isu_900`` and the own checks had not ended.
