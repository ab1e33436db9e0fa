S10: release 1.2
================

A clean clone of commit d012c8e ran ``make release SIGNOFF_JOBS=8``: the
trimmed views, synthesis and the whole flow at 1111 ps with the spare islands
and the rebalanced tree to the GDS, the hand-off views, ``signoff run
--release`` on ``signoff/isu.toml`` and then on ``signoff/isu_900.toml``, both
on the same GDS, and the project's own checks. It is release 1.2 of the
block. Its final DEF is bit for bit the one that the C1 runs recorded and the
drill E1 started from. The run took 78.3 minutes on 8 cores, with report runs
beside it part of the time, and make ended with status 0.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed
   PASS  faults       8 of 8 items passed, 385 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu: 31 passed; not applicable: frozen, antenna, levels

   PASS  slack        36 of 36 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS scan chains: 16 chains (settings 16), lengths 464 to 465, 7432 of 7432 flops on a chain, 0 on two,
        scan ports at the east end; 128 spare flops, 128 free and off the chains, 0 taken
   PASS spare cells: 32 islands (8 x 4 planned), 1120 spares, 0 taken; farthest flop 15.20 um
        (u_freelist.g_entry[81].tag_q[1]$_SDFF_PP0_), farthest cell 16.36 um (hold13917)
   floorplan: 0 of 12 failed
   scan shift: PASS, 16 chains, 5123 cycles at 10 ns

The release bars left nothing open at either level. Not applicable were
frozen (nothing is frozen against an earlier database), antenna (the kit has
no antenna rules) and levels (no hardened block inside), and at ``isu_900``
also rebuilt and faults, which the ``isu`` run judges on the same layout and
RTL. The record check found the 21 main figures of each level within 2% of
those that C1 recorded. Every own check passed: the floorplan check with the
pin table, the SLVT share (0.7% of 57,896 cells) and the spare cells, the
scan shift of the 16 chains, the four-state reset simulation and the clock
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - S9, release 1.1, isu
     - S9, release 1.1, isu_900
     - S10, release 1.2, isu
     - S10, release 1.2, isu_900
   * - setup, func SS
     - +159.3 ps
     - +41.5 ps
     - +160.3 ps
     - +67.0 ps
   * - hold, func and shift, SS, TT and FF
     - +16.1, +14.7, +10.9 ps
     - the same
     - +25.3, +23.6, +14.7 ps
     - the same
   * - setup, shift SS
     - +5.47 ns
     - +5.47 ns
     - +5.47 ns
     - +5.47 ns
   * - worst port group, setup SS
     - ``br*`` +159.3 ps
     - ``br*`` +82.6 ps
     - ``br*`` +160.3 ps
     - ``br*`` +83.5 ps
   * - clock skew and port-register skew at SS
     - 50.8 and 34.5 ps
     - the same
     - 22.0 and 11.3 ps
     - the same
   * - synthesized and placed cells
     - 48,527 and 56,696
     - the same layout
     - 48,527 and 57,896 with 1,120 spares
     - the same layout
   * - standard-cell area, utilization placed
     - 8,212 um2, 49.2%
     - the same layout
     - 8,374 um2, 50.0%
     - the same layout
   * - power on the workload (TT)
     - 32.9 mW
     - 37.0 mW
     - 33.3 mW
     - 37.4 mW
   * - static drop, VDD and VSS
     - 2.49% and 2.23%
     - 2.80% and 2.50%
     - 2.52% and 2.26%
     - 2.84% and 2.54%
   * - DRC, LVS
     - 0 (35,072 stock markers not judged), pass
     - the same layout
     - 0 (35,830 stock markers not judged), pass
     - the same layout
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - the same
     - 29 of 30, 20 of 20
     - the same
   * - faults of the review findings
     - 8 of 8 caught
     - judged at isu
     - 8 of 8 caught
     - judged at isu

The timing views of the release, timed alone by ``make view-check`` against
each level's flat sign-off, agree within 1.7 ps at SS setup and 1.1 ps at FF
hold in every port group, or read worse (runs/release_1.2/isu/views.txt,
runs/release_1.2/isu_900/views.txt). The stock markers rose from 35,072 to
35,830 with the new layout; they were not sorted by cause.

What the run did not check or only estimated, from its notes: the DRC deck ran
on 47 of the die's 231 windows; the 35,830 markers of 12 rules that stock
blocks also break were not judged; the SRAMs are black boxes in DRC and LVS,
and their timing, power and drop rest on typical views and the power of the
limits; the equivalence with the RTL holds 31 of 23,978 compare points, SRAM
data pins, by 20,000 random cycles rather than by proof; the equivalence and
crossing checks take ``scan_en`` as 0; the power leaves out glitches; one
set of RC rules serves both corners. The surviving mutant is the reset term
of a payload SRAM read gate, listed in doc/verification.rst.

The report set of this run (``make reports``, ``make view-check`` and
``make power-ss`` on each level's sign-off folder) is excerpted in
runs/release_1.2/isu/ and runs/release_1.2/isu_900/ by
scripts/release_excerpt.sh.
