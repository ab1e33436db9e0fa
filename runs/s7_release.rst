S7: release 1.0
===============

A fresh clone of commit ec28171 ran ``make release SIGNOFF_JOBS=6``: the
trimmed views, synthesis, the whole flow to the GDS with the hold ECO stage,
the hand-off views, ``signoff run signoff/isu.toml --release`` and the
project's own checks. It is release 1.0 of the block. Since S6 the commits
added the testbench cases ``age_pairs`` and ``entry_lanes`` and documents;
the layout is that of S6, built again. The run took 59 minutes, slower than
S6 because mutant draws ran beside it.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        36 of 36 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 2388 s
   PASS  faults       8 of 8 items passed, 830 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu: 31 passed; not applicable: frozen, antenna, levels

The release bars left nothing open. The checks not applicable were frozen
(nothing is frozen against an earlier database), antenna (the kit has no
antenna rules) and levels (the block has no hardened block inside). Every own
check passed: the floorplan check 11 of 11 with the pin table, the scan shift
of the 16 chains, the four-state reset simulation and the clock report. The
record check found all 21 main figures within 2% of those of S6.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6
     - S7, release 1.0
   * - setup, func SS
     - +116.2 ps
     - +116.2 ps
   * - hold, func and shift, SS, TT and FF
     - +25.0, +20.1, +12.0 ps
     - +25.0, +20.1, +12.0 ps
   * - setup, shift SS
     - +5.43 ns
     - +5.43 ns
   * - clock skew and port-register skew
     - 25.3 and 16.6 ps
     - 25.3 and 16.6 ps
   * - synthesized and placed cells
     - 47,864 and 55,914
     - 47,864 and 55,914
   * - standard-cell area, utilization routed
     - 8,158 um2, 48.9%
     - 8,158 um2, 48.9%
   * - power on the workload (TT)
     - 32.9 mW
     - 32.9 mW
   * - static drop, VDD and VSS
     - 2.49% and 2.24%
     - 2.49% and 2.24%
   * - DRC, LVS
     - 0, pass
     - 0 (47 of 231 windows, 35,720 stock markers not judged), pass
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - faults of the review findings
     - 8 of 8 caught
     - 8 of 8 caught

What the run did not check or only estimated, from its notes: the DRC deck ran
on 47 of the die's 231 windows; the 35,720 markers of 13 rules that stock
blocks also break were not judged; the SRAMs are black boxes in DRC and LVS,
and their timing, power and drop rest on typical views and the 1 mW of the
limits; the equivalence with the RTL holds 33 of 23,978 compare points, SRAM
data pins, by 20,000 random cycles rather than by proof; the equivalence and
crossing checks take ``scan_en`` as 0; the power leaves out glitches; one
set of RC rules serves both corners.

The report set of this run (``make reports``, ``make view-check`` and
``make power-ss`` on build/signoff/isu of the clone) is excerpted in
runs/release_1.0/: timing and port slack, clock insertion, the drop and its
map, the views against the budgets and the power at SS.
