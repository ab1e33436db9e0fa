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

.. code-block:: none

   PASS  faults       8 of 8 items passed, 3404 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu: 32 passed; not applicable: antenna, levels

Every check passed with the release bars: the frozen footprint (pins,
pin_order and outline, 0 changes each against release 1.2's DEF), equiv
(7,462 of 7,462 register next states proved equal to the synthesised
netlist), rtl (34 of 24,002 compare points on 64 random runs of 20,000
cycles), slack (setup +200.9 ps, hold +13.9 ps at FF), clocks (port
registers at most 10.4 ps from the mean at SS, 62.5 ps allowed), ir (VDD
2.49%, 17.4 mV; VSS 2.28%, 16.0 mV), coverage (100% of lines and branches),
mutants (28 of 30, 20 of 20 in control), drc (own deck, GDS against the
database, the deck on 47 of 231 windows with 36,764 markers in 12 stock
rules not judged), lvs, faults (each of the 8 planted faults failed the
bench) and record (21 of 21 figures within 2% of R2's). The level took about 155
minutes at 6 jobs (11:11 to 13:46 by the machine's clock).

The machine was shut down while the sign-off of ``isu_900`` and the own
checks were running, and neither gave a verdict; its build folder was lost
with the machine. The release run S13 (runs/s13_release.rst) ran the whole
release again from a clean clone.
