S14: release run of release 1.5
================================

A clean clone of commit e09e50e ran ``make release SIGNOFF_JOBS=14``, with its
build folder on /var/cache, from 03:06 by the machine's clock. While it ran,
``.ci/run`` passed on another clean clone of the same commit (10 of 10 in
949 s, before the faults check of ``isu`` began).

Layouts
-------

The flow built release 1.5 and release 1.2 beside it (``make -j2 handoff
base-layout``); both final DEFs were written by 03:07.

.. code-block:: none

   98f815a12b0366bca202ada6f6cea44e  build/flow/final/isu.def       (release 1.5, equal to H4's)
   a00afa28fe8190b178cb820441ddb0b2  build/flow_1.2/final/isu.def   (release 1.2)
   base layout: build/flow_1.2/final/isu.def is release 1.2's (md5 a00afa28fe8190b178cb820441ddb0b2)

Sign-off of isu, with the release bars, at 6 jobs
-------------------------------------------------

03:09 to 04:58 (109 minutes).

.. code-block:: none

   N/A   lock         (reason shortened: no lock folder beside the clone, nothing compared)
   PASS  rebuilt      3 of 3 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    6 of 6 items passed, 79 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  frozen       3 of 3 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  crossings    4 of 4 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  parasitics   3 of 3 items passed, 441 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  slack        36 of 36 items passed, 442 s
   PASS  corners      11 of 11 items passed, 442 s
   PASS  exceptions   3 of 3 items passed, 1149 s
   PASS  clocks       10 of 10 items passed, 1149 s
   PASS  constrained  19 of 19 items passed, 1149 s
   PASS  sdc          20 of 20 items passed, 1153 s
   PASS  grid         7 of 7 items passed, 1314 s
   PASS  rtl          7 of 7 items passed, 3474 s
   PASS  power        3 of 3 items passed, 3482 s
   PASS  coverage     3 of 3 items passed, 3563 s
   PASS  routing      6 of 6 items passed, 3640 s
   PASS  ir           2 of 2 items passed, 3861 s
   PASS  macros       11 of 11 items passed, 3876 s
   PASS  bench        15 of 15 items passed, 3890 s
   PASS  gatesim      24 of 24 items passed, 3892 s
   PASS  drc          4 of 4 items passed, 3902 s
   PASS  mutants      2 of 2 items passed, 3967 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       11 of 11 items passed, 2675 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS isu: 31 passed; not applicable: lock, antenna, levels

Sign-off of isu_900, with the release bars, at 14 jobs
------------------------------------------------------

04:58 to about 05:41 (about 43 minutes).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (reason shortened: no lock folder beside the clone, nothing compared)
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 258 s
   PASS  electrical   13 of 13 items passed, 259 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  corners      11 of 11 items passed, 271 s
   PASS  frozen       3 of 3 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  crossings    4 of 4 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  rtl          7 of 7 items passed, 510 s
   PASS  exceptions   3 of 3 items passed, 971 s
   PASS  constrained  19 of 19 items passed, 971 s
   PASS  clocks       10 of 10 items passed, 971 s
   PASS  sdc          20 of 20 items passed, 972 s
   PASS  bench        15 of 15 items passed, 1220 s
   PASS  macros       11 of 11 items passed, 1504 s
   PASS  coverage     3 of 3 items passed, 1612 s
   PASS  drc          4 of 4 items passed, 1630 s
   PASS  routing      6 of 6 items passed, 1660 s
   PASS  mutants      2 of 2 items passed, 1865 s
   PASS  power        3 of 3 items passed, 2082 s
   PASS  ir           2 of 2 items passed, 2202 s
   PASS  gatesim      24 of 24 items passed, 2262 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS isu_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isu`` (800 MHz)
     - ``isu_900``
     - release 1.4 (S13), 800 / 900 MHz
   * - verdict
     - PASS
     - PASS
     - PASS at both
   * - setup at SS, func
     - +188.4 ps
     - +106.0 ps (``br_ckpt_q[1]`` to ``g_queue[1].u_queue.count_q[4]``)
     - +200.9 / +122.8 ps
   * - hold at FF, func and shift
     - +14.2 ps (a scan link)
     - +14.2 ps
     - +13.9 ps
   * - hold at SS
     - +32.2 ps
     - +32.2 ps
     - +33.3 ps
   * - shift mode at SS, setup
     - +5.50 ns
     - the same
     - +5.51 ns
   * - port registers from the mean clock arrival at SS
     - 10.9 ps (62.5 allowed)
     - 10.9 ps (55.6 allowed)
     - 10.4 ps
   * - static drop, VDD / VSS
     - 2.50 / 2.33%
     - 2.81 / 2.62%
     - 2.49 / 2.28%, 2.80 / 2.56%
   * - workload power at TT
     - 33.3 mW
     - 37.4 mW
     - 33.0 / 37.0 mW
   * - placed cells, spares taken
     - 58,539, 0 of 1,120
     - the same layout
     - 57,383, 0 of 1,120
   * - frozen footprint against release 1.2's DEF
     - pins, pin order, outline: 0 changes each
     - the same
     - the same
   * - equiv, rtl
     - 7,462 of 7,462 register next states; rtl 0 differences in 64 random
       runs of 20,000 cycles
     - the same
     - both pass
   * - faults
     - 11 of 11, each caught by the bench
     - not applicable
     - 8 of 8
   * - coverage, mutants
     - 513 of 513 lines, 118 of 118 branches; 28 of 30, 20 of 20
     - judged at ``isu``
     - 100% and 100%; 28 of 30, 20 of 20
   * - record
     - 23 of 23 within the bar of runs/signoff.csv
     - 23 of 23
     - 21 of 21

Every figure of S14 equals those of the record runs on H4's layout, since the
layout is the same. The three new faults were caught in the workload run (the
cut at the first branch: ``dec_ready`` low against the model in cycle 8; the
checkpoint of the whole group: ``iss3_valid`` low against the model in cycle
1174) and in decode_groups (a packet inside the branch's group: ``iss2_valid``
high against the model in cycle 1374, case ``packet_after_branch``).

Own checks
----------

``make -k`` of the own checks on build/flow/final/isu with the sign-off of
``isu``, after the sign-offs, up to 05:53; each passed and the make exited 0.

.. code-block:: none

   floorplan: 0 of 12 failed
     PASS slvt share: SLVT 1.7% of 58539 cells (at most 25%): L 57540, SL 999
     PASS spare cells: 32 islands (8 x 4 planned), 1120 spares, 0 taken; farthest flop 15.82 um
   scan shift: PASS, 16 chains, 5123 cycles at 10 ns
   xprop: PASS, no x or z on dec_ready, iss_valid, rel_valid or err_report from cycle 2 (err_report from 6) to 524
   corner        min     mean      max     skew port_worst   sram_min   sram_max   slew_max
   slow        187.1    200.1    213.3     26.1        9.9      132.5      172.2       40.5
   fast        107.0    115.7    124.6     17.6        8.9       72.7      103.5       21.1

``make reports``, ``make view-check`` and ``make power-ss`` were then run on
each level's sign-off folder of the clone (excerpts in runs/release_1.5/isu
and isu_900). The committed timing views read each port group within 1.5 ps
of the flat sign-off timing at SS setup and within 1.0 ps at FF hold, or more
pessimistically, at both levels:

.. code-block:: none

   group       view setup SS  sign-off setup SS  view hold FF  sign-off hold FF   (isu_900)
   dec                +172.5             +171.6         +17.6             +18.1
   res                +301.8             +300.4         +21.6             +22.2
   ret                +350.2             +348.7         +22.1             +22.7
   br                 +108.1             +111.7         +33.7             +33.7
   iss                +262.4             +264.3         +49.4             +48.4
   dec_ready          +398.8             +399.3         +69.4             +68.4

Workload power at SS (``make power-ss``): 16.4 mW in the cells at 800 MHz and
18.3 mW at 900 MHz, 0.75 mW of it leakage, so 30.4 and 34.1 mW with the SRAMs
at the power of the limits.

The whole run, flow included, took 167 minutes (03:06 to 05:53).
