S4: whole sign-off after the second review
==========================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at commit 8029058
rebuilt the layout from the RTL with the changes of the second review
(doc/design_review.rst, R12 to R21) and ran the whole sign-off and then the
project's own checks. The verdict was ``SIGNOFF PASS isu: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and every own
check passed. The sign-off took 49 minutes. Its figures are in
runs/signoff.csv, which the sign-off wrote in place of those of S2.

What changed since S3: age-ordered issue queues with result lanes and no hold
register, N = 24, the release port, the die sized again at 46% starting
utilization (203.04 x 101.52 um), and the hold ECO stage on the routed layout.

Before the ECO
--------------

A sign-off of the timing and layout checks alone (``--only`` slack,
electrical, clocks, sdc, constrained, exceptions, corners, parasitics,
placement, macros, grid, routing, antenna, size) on the routed layout of
commit 9bdb570 passed, with setup +86.9 ps at SS and hold +4.8 ps at FF. The
worst hold paths ran from decode input pins into the input buffer, as in S2:

.. code-block:: text

   Startpoint: dec3_op[4] (input port clocked by clk_core)
   Endpoint: u_decode.g_entry[0].op_q[340]$_DFF_P_
                                            0.0048   slack (MET)        (func, FF, hold)

The router's hold repair had aimed at 10 ps, and its own extraction read up
to 4 ps more hold than the sign-off's near that margin, so the repair left
paths short of it. The ECO stage (flow/eco.tcl) extracts the routed layout,
repairs only the endpoints under 14 ps at the fast corner with 50 ps of setup
margin kept, places the 651 new buffers with every other cell locked, and
routes the 136 changed nets again. The router reported 0 violations after it.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before the ECO
     - After the ECO (S4)
   * - setup, func SS
     - +86.9 ps
     - +86.9 ps
   * - hold, SS, TT and FF
     - +15.0, +11.6, +4.8 ps
     - +19.4, +17.4, +11.1 ps
   * - standard-cell area
     - 8,393 um2
     - 8,442 um2

Sign-off figures
----------------

.. code-block:: text

   Startpoint: u_checkpoint.br_ckpt_q[1]$_DFF_P_
   Endpoint: g_queue[2].u_queue.count_q[3]$_SDFF_PP0_
                                            0.0869   slack (MET)        (func, SS, setup)
   Endpoint: u_dispatch.op[147]$_DFF_P_
                                            0.0111   slack (MET)        (func, FF, hold)
   drop/VDD 2.5546 % (at most 3), 17.9 mV at clkbuf_0__007934_ (94.986, 35.37)
   drop/VSS 2.3027 % (at most 3), 16.1 mV at clkbuf_0__007933_ (95.58, 35.1)

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (before the review changes)
     - S4
   * - setup, func, SS, TT and FF
     - +91.6, +266.4, +311.8 ps
     - +86.9, +273.3, +313.5 ps
   * - hold, func and shift, SS, TT and FF
     - +16.0, +11.8, +7.6 ps
     - +19.4, +17.4, +11.1 ps
   * - setup, shift, SS
     - +5.41 ns
     - +5.42 ns
   * - N, synthesized cells
     - 32, 41,922
     - 24, 47,864
   * - placed cells (no fill or taps)
     - 51,546
     - 59,142
   * - die, utilization at the floorplan and routed
     - 194.40 x 97.20 um, 45.5%, 50.4%
     - 203.04 x 101.52 um, 45.2%, 50.4%
   * - power at TT on the workload
     - 30.9 mW
     - 33.4 mW
   * - static drop VDD, VSS
     - 2.26%, 2.15%
     - 2.55%, 2.30%
   * - worst port register from the mean, SS
     - 8.6 ps
     - 4.6 ps
   * - DRC, router violations
     - 0, 0 (32,566 markers of stock rules)
     - 0, 0 (34,848 markers of stock rules)
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (494), 100% (111)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - bench: renamed, issued, decode to issue, gap, mispredict to rename
     - 400, 400, 4, 1, 3
     - 400, 400, 4, 1, 3

The worst setup path is now the kill of the issue queues: the registered
mispredict number against every entry's epoch, into the count of live
entries. The wakeup loop's worst path, read on the ECO database with the
router's extraction, runs from a valid bit of queue 1 through its select, the
select lane and the compares of queue 3 to a ready bit, with +93.0 ps at SS.

The drop rose with the power, which grew by 8%, and its worst point moved
from a payload SRAM to the clock root buffers at the centre of the die.
The grid, unchanged in pitch and width, keeps 0.45 points of margin on VDD.

The three surviving mutants are the reset term of a payload SRAM's read-clock
enable, bit 6 of the entry fields of entry 21 of queue 1, and one bit of
queue 2's age matrix. They are listed in doc/verification.rst. The DRC deck
ran on 47 of the die's 231 windows, as the sign-off samples a die of this
size, so the other windows were not checked. The SRAM power, drop and timing
rest on typical-only, power-free views and the 1 mW of the limits, so the
sign-off marks them as estimates.

The project's own checks after the sign-off, on the final DEF and netlist:
the floorplan and scan targets (10 of 10, SLVT 0.3% of 59,142 cells,
utilization 45.2% at the floorplan), the scan shift (16 chains, 7,432
flip-flops, 5,123 cycles at 10 ns), the four-state reset simulation (no x on
``dec_ready``, ``iss{q}_valid``, ``rel_valid`` or ``err_report`` after the
reset) and the clock report. The clock report ran on 7_route in the sign-off
and again on 8_eco once it took the final stage: both gave insertion of 209 to
227 ps at SS and 120 to 132 ps at FF, skew 18.2 and 12.5 ps, and the worst
port register 7.3 ps from the mean.
