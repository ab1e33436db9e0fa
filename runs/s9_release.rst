S9: release 1.1
===============

A clean clone of commit 12be80c ran ``make release SIGNOFF_JOBS=8``: the
trimmed views, synthesis and the whole flow at 1111 ps to the GDS with the
hold ECO stage, the hand-off views, ``signoff run --release`` on
``signoff/isu.toml`` and then on ``signoff/isu_900.toml``, both on the same
GDS, and the project's own checks. It is release 1.1 of the block. Since S8
the commits added only run records and the recorded figures; the layout is
that of S8, built again. The run took 83.5 minutes on 8 cores, with report
runs of S8 and S9 beside it part of the time, and make ended with status 0.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu: 31 passed; not applicable: frozen, antenna, levels

   PASS  slack        36 of 36 items passed, 1296 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars left nothing open at either level. Not applicable were
frozen (nothing is frozen against an earlier database), antenna (the kit has
no antenna rules) and levels (no hardened block inside), and at ``isu_900``
also rebuilt and faults, which the ``isu`` run judges on the same layout and
RTL. The record check found all 21 main figures of each level equal to those
of S8. Every own check passed: the floorplan check with the pin table and the
SLVT share (0.8% of 56,696 cells), the scan shift of the 16 chains, the
four-state reset simulation and the clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7, release 1.0, isu
     - S9, release 1.1, isu
     - S9, release 1.1, isu_900
   * - setup, func SS
     - +116.2 ps
     - +159.3 ps
     - +41.5 ps
   * - hold, func and shift, SS, TT and FF
     - +25.0, +20.1, +12.0 ps
     - +16.1, +14.7, +10.9 ps
     - +16.1, +14.7, +10.9 ps
   * - setup, shift SS
     - +5.43 ns
     - +5.47 ns
     - +5.47 ns
   * - worst port group, setup SS
     - ``br*`` +118.2 ps
     - ``br*`` +159.3 ps
     - ``br*`` +82.6 ps
   * - clock skew and port-register skew
     - 25.3 and 16.6 ps
     - 50.8 and 34.5 ps
     - 50.8 and 34.5 ps
   * - synthesized and placed cells
     - 47,864 and 55,914
     - 48,527 and 56,696
     - the same layout
   * - standard-cell area, utilization placed
     - 8,158 um2, 48.9%
     - 8,212 um2, 49.2%
     - the same layout
   * - power on the workload (TT)
     - 32.9 mW
     - 32.9 mW
     - 37.0 mW
   * - static drop, VDD and VSS
     - 2.49% and 2.24%
     - 2.49% and 2.23%
     - 2.80% and 2.50%
   * - DRC, LVS
     - 0 (35,720 stock markers not judged), pass
     - 0 (35,072 stock markers not judged), pass
     - the same layout
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - faults of the review findings
     - 8 of 8 caught
     - 8 of 8 caught
     - judged at isu

The timing views of the release, timed alone by ``make view-check`` against
each level's flat sign-off, agree within 1.4 ps at SS setup and 0.8 ps at FF
hold in every port group, or read worse (runs/release_1.1/isu/views.txt,
runs/release_1.1/isu_900/views.txt).

What the run did not check or only estimated, from its notes: the DRC deck ran
on 47 of the die's 231 windows; the 35,072 markers of 12 rules that stock
blocks also break were not judged; the SRAMs are black boxes in DRC and LVS,
and their timing, power and drop rest on typical views and the power of the
limits; the equivalence with the RTL holds 31 of 23,978 compare points, SRAM
data pins, by 20,000 random cycles rather than by proof; the equivalence and
crossing checks take ``scan_en`` as 0; the power leaves out glitches; one
set of RC rules serves both corners. The surviving mutant is the reset term
of a payload SRAM read gate, listed in doc/verification.rst.

The report set of this run (``make reports``, ``make view-check`` and
``make power-ss`` on each level's sign-off folder) is excerpted in
runs/release_1.1/isu/ and runs/release_1.1/isu_900/ by
scripts/release_excerpt.sh: the three worst paths of each mode, corner and
check, the port groups against their budgets, the clock insertion at the
registers and the SRAM pins, the drop with its map, the views against flat
timing and the workload power at SS.
