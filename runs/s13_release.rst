S13: release run of release 1.4
================================

A clean clone of commit 6404580 ran ``make release SIGNOFF_JOBS=14`` on a
new machine, with its build folder on /var/cache, starting at 13:57 by the
machine's clock. It repeats the release run S12, whose machine was shut down
before ``isu_900`` and the own checks gave a verdict.

Layouts
-------

The flow built release 1.4 and release 1.2 beside it (``make -j2 handoff
base-layout``); both final DEFs were written by 13:59.

.. code-block:: none

   09fb945fdbade6c8ae135a8d140f8cdf  build/flow/final/isu.def       (release 1.4, equal to R2's and S12's)
   a00afa28fe8190b178cb820441ddb0b2  build/flow_1.2/final/isu.def   (release 1.2)
   base layout: build/flow_1.2/final/isu.def is release 1.2's (md5 a00afa28fe8190b178cb820441ddb0b2)

Sign-off of isu, with the release bars, at 6 jobs
-------------------------------------------------

14:00 to 16:13 (134 minutes).

.. code-block:: none

   N/A   lock         (reason shortened: no lock folder beside the clone, nothing compared)
   PASS  rebuilt      3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  frozen       3 of 3 items passed, 229 s
   PASS  lvs          7 of 7 items passed, 318 s
   PASS  grid         7 of 7 items passed, 322 s
   PASS  placement    4 of 4 items passed, 326 s
   PASS  crossings    4 of 4 items passed, 1483 s
   PASS  electrical   13 of 13 items passed, 2497 s
   PASS  parasitics   3 of 3 items passed, 2499 s
   PASS  slack        36 of 36 items passed, 2500 s
   PASS  corners      11 of 11 items passed, 2500 s
   PASS  power        3 of 3 items passed, 2891 s
   PASS  bench        15 of 15 items passed, 3515 s
   PASS  rtl          7 of 7 items passed, 3788 s
   PASS  macros       11 of 11 items passed, 3793 s
   PASS  ir           2 of 2 items passed, 3843 s
   PASS  routing      6 of 6 items passed, 3845 s
   PASS  coverage     3 of 3 items passed, 3913 s
   PASS  gatesim      24 of 24 items passed, 3978 s
   PASS  drc          4 of 4 items passed, 4026 s
   PASS  mutants      2 of 2 items passed, 4097 s
   PASS  exceptions   3 of 3 items passed, 4759 s
   PASS  clocks       10 of 10 items passed, 4760 s
   PASS  constrained  19 of 19 items passed, 4760 s
   PASS  sdc          20 of 20 items passed, 4761 s
   N/A   levels       no macro is a hardened block
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       8 of 8 items passed, 3265 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isu: 31 passed; not applicable: lock, antenna, levels

Sign-off of isu_900, with the release bars, at 14 jobs
------------------------------------------------------

16:14 to 17:03 (49 minutes).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (reason shortened: no lock folder beside the clone, nothing compared)
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       3 of 3 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  slack        36 of 36 items passed, 348 s
   PASS  ir           2 of 2 items passed, 2417 s
   PASS  record       21 of 21 items passed, 0 s
   ...
   SIGNOFF PASS isu_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone that stands alone, and
says so. On the same commit in the project's working tree, ``signoff run
signoff/isu.toml --only lock`` passed 3 of 3 items, and the clone's locked
files are that commit's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - isu (800 MHz)
     - isu_900 (900 MHz)
     - R1, release 1.3 (800 / 900)
     - S10, release 1.2 (800 / 900)
   * - verdict with the release bars
     - PASS
     - PASS
     - FAIL at both in S11 (equiv, pending with a tool reason)
     - PASS at both
   * - setup at SS, func
     - +200.9 ps
     - +122.8 ps (``br_ckpt_q[0]`` to ``g_queue[1].u_queue.count_q[4]``)
     - +161.9 / +31.6 ps
     - +160.3 / +67.0 ps
   * - hold at FF, func and shift
     - +13.9 ps
     - +13.9 ps
     - +7.6 ps
     - +14.7 ps
   * - hold at SS
     - +33.3 ps
     - +33.3 ps
     - +25.5 ps
     - +25.3 ps
   * - port registers from the mean clock arrival at SS
     - 10.4 ps (62.5 allowed)
     - 10.4 ps (55.6 allowed)
     - 10.2 ps
     - 11.3 ps
   * - static drop, VDD / VSS
     - 2.49 / 2.28%
     - 2.80 / 2.56%
     - 2.53 / 2.27%, 2.85 / 2.55%
     - 2.52 / 2.26%, 2.84 / 2.54%
   * - workload power at TT
     - 33.0 mW
     - 37.0 mW
     - 33.3 / 37.5 mW
     - 33.3 / 37.4 mW
   * - placed cells, spares taken
     - 57,383, 0 of 1,120
     - the same layout
     - 57,896, 133 of 1,120
     - 57,896, 0 of 1,120
   * - frozen footprint against release 1.2's DEF
     - pins, pin order, outline: 0 changes each
     - the same
     - 0 cells added, removed, resized or moved
     - not judged
   * - equiv
     - 7,462 of 7,462 register next states
     - the same
     - 8 undecided
     - both pass
   * - record
     - 21 of 21 within the bar of runs/signoff.csv
     - 21 of 21
     - written by R1 (``--record``)
     - 21 of 21 at each level, against C1's figures

Every figure of S13 equals R2's and S12's, since the layout is the same.

Own checks
----------

``make -k`` of the own checks on build/flow/final/isu with the sign-off of
``isu``, 17:03 to 17:23; each passed and the make exited 0.

.. code-block:: none

   floorplan: 0 of 12 failed
     PASS scan chains: 16 chains (settings 16), lengths 465 to 465, 7440 of 7440 flops on a chain, 0 on two,
          scan ports at the east end; 128 spare flops, 128 free and off the chains, 0 taken
     PASS spare cells: 32 islands (8 x 4 planned), 1120 spares, 0 taken; farthest flop 14.99 um
     PASS slvt share: SLVT 1.7% of 57383 cells (at most 25%): L 56406, SL 977
   scan shift: PASS, 16 chains, 5123 cycles at 10 ns
   xprop: PASS, no x or z on dec_ready, iss_valid, rel_valid or err_report from cycle 2 (err_report from 6) to 524
   clock clk_core, period 1111 ps, 8_eco, 7568 registers (1180 on port paths), 14 SRAM clock pins
   corner        min     mean      max     skew port_worst   sram_min   sram_max   slew_max
   slow        202.1    214.0    227.0     25.0        9.8      162.5      187.4       39.9
   fast        116.5    123.5    132.7     16.3        7.0       95.5      107.7       22.1
   typical     147.3    155.5    165.5     18.2        7.6      118.7      134.8       26.9

   group       view setup SS  sign-off setup SS  view hold FF  sign-off hold FF
   dec_ready          +445.2             +445.9         +77.9             +76.7
   dec                +257.0             +262.9         +16.4             +17.2
   iss                +328.6             +330.4         +47.4             +45.9
   res                +364.3             +362.4         +18.5             +19.4
   ret                +484.0             +482.1         +20.2             +21.1
   br                 +202.4             +200.9         +28.6             +29.1
   rel                +418.5             +419.0         +55.6             +54.4
   err                +450.8             +451.2         +67.8             +66.4
   rst_n              +234.3             +232.3         +19.2             +19.9
   scan_en              none           constant          none          constant
   scan_in            +346.9             +345.0         +22.1             +22.8
   scan_out           +276.9             +277.2         +69.5             +68.1

The committed timing views read each port group within 2.0 ps of the
flat sign-off timing at SS setup and within 1.5 ps at FF hold, or more
pessimistically. Both views were written one corner a session
(flow/handoff.tcl), from constraints without the driving cells.

The whole run, flow included, took 206 minutes (13:57 to 17:23).
