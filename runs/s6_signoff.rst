S6: whole sign-off after the closure fixes
==========================================

A fresh clone of commit 3ef6246 ran ``make signoff SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``: the trimmed views, synthesis, the whole flow to the
GDS with the hold ECO stage, the hand-off views, the sign-off and the
project's own checks. It is the first whole run with ``scan_en`` timed in
shift mode, the chains stitched again in the clock tree's order, the early
SRAM clocks and the delay cells for hold (runs/h_hold_scan_en.rst), the eight
faults of the review findings, and the committed hand-off views under
``[[rebuilt]]``. The testbench is that of S4. The run took 40 minutes.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 1462 s
   PASS  faults       8 of 8 items passed, 416 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isu: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed: the floorplan check 11 of 11 with the pin table, the
scan shift of the 16 reordered chains, the four-state reset simulation and
the clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - S6
   * - setup, func SS
     - +86.9 ps
     - +116.2 ps
   * - hold, func and shift, SS and FF
     - +19.4 and +11.1 ps
     - +25.0 and +12.0 ps
   * - setup, shift SS (``scan_en`` free in S6)
     - +5.42 ns
     - +5.43 ns
   * - clock skew and port-register skew
     - 15.4 and 9.7 ps
     - 25.3 and 16.6 ps
   * - placed cells
     - 59,142
     - 55,914
   * - standard-cell area
     - 8,442 um2
     - 8,158 um2
   * - utilization, routed
     - 50.4%
     - 48.9%
   * - power on the workload (TT)
     - 33.4 mW
     - 32.9 mW
   * - static drop, VDD and VSS
     - 2.55% and 2.30%
     - 2.49% and 2.24%
   * - DRC, LVS
     - 0, pass
     - 0 (47 of 231 windows, 35,720 stock markers not judged), pass
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - bench
     - 400 and 400 per 100 cycles, decode to issue 4 (7 worst), gap 1,
       mispredict 3
     - the same

The sign-off wrote its 19 main figures to runs/signoff.csv in place of those
of S4. The mutant survivors are those of S4, since the testbench is unchanged:
the reset term of a payload read-clock enable, bit 6 of entry 21 of queue 1
stuck at 0, and bit 0 of row 17 of the age matrix of queue 2.
