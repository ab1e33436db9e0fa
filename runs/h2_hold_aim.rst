H2: what brings hold at FF back to release 1.2's +14.7 ps
=========================================================

Release 1.4's worst hold slack at FF is +13.9 ps (R2, and S13 on the same
DEF), 0.8 ps short of release 1.2's +14.7 ps, which was this release's aim
(the limit is 0). This run finds the cause in the sign-off's hold report
and measures one fix on a trial layout. The trial is part of no release:
release 1.4's layout stays the one that S13 signed off.

The cause
---------

The ten worst hold paths at FF in S13's sign-off (``timing/shift/FF/hold.rpt``
and the same paths in func mode, where ``scan_en`` is timed as data) are
scan links: one flip-flop's QN wired straight to the next flip-flop's SI,
with no cell between them. The worst:

.. code-block:: none

   Startpoint: g_queue[1].u_queue.u_port.iss_src2[6]$_DFF_P_
   Endpoint:   g_queue[1].u_queue.g_entry[4].entry_q[1]$_DFF_P_  (SI)
     launch clock at the flop   0.1108 ns  (through u_port.u_gate)
     clock to QN, wire to SI    0.0425 ns
     capture clock at the flop  0.1330 ns  (through g_entry[4].u_gate)
     uncertainty 0.0080, CRPR -0.0064, library hold 0.0049
     slack                      0.0139 ns

The two flip-flops hang on different clock gates, and the capturing
entry's branch arrives 22 ps after the launching port register's. The
flow's routed ECO (flow/eco.tcl) repairs hold to 16 ps in the router's
extraction, and the flow's final report reads +15.9 ps at worst (on other
scan links); the sign-off's extraction and timing read this link at least 2 ps
lower, at +13.9 ps. Release 1.2 ended at +16.0 ps in the flow's report and
+14.7 ps at sign-off.

The trial
---------

flow/trial_hold.tcl raises ``eco_hold_margin`` from 16 to 18 ps and
changes nothing else. Built from scratch at commit 355ce18:

.. code-block:: none

   make final RELEASE_SETTINGS=flow/trial_hold.tcl FLOW_BUILD=build/flow_trial_hold
   signoff run -j 4 signoff/isu.toml --only slack --out build/signoff/trial_hold -D flow=build/flow_trial_hold
   signoff run -j 4 signoff/isu_900.toml --only slack --out build/signoff/trial_hold_900 -D flow=build/flow_trial_hold

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4 (``eco_hold_margin`` 16, S13)
     - trial (18)
   * - hold buffers that the routed ECO inserts
     - 178
     - 991
   * - repair buffers in the final layout
     - 4,456 (347.7 um2)
     - 5,269 (395.0 um2)
   * - hold at FF in the flow's final report
     - +15.9 ps
     - +17.8 ps
   * - hold at FF, sign-off slack (both levels)
     - +13.9 ps
     - +15.0 ps
   * - setup at SS, sign-off slack, 800 / 900 MHz
     - +200.9 / +122.8 ps
     - +198.4 / +121.7 ps
   * - router DRC after the ECO
     - 0
     - 0

Trial DEF md5 e51d9754d2f016d37b5e03d0c20f5304. Its worst FF hold path is
again a scan link (``g_queue[2].u_queue.src1_ready_q[21]`` into
``g_queue[2].u_queue.g_entry[16].entry_q[4]``). Only the slack check ran
on the trial: its views, drop, power and the rest of the sign-off were not
judged.

Reading
-------

A 2 ps higher aim meets the 14.7 ps aim with 0.3 ps to spare, at the cost
of 813 more hold buffers (+0.5% of cell area) and 2.5 ps of setup at
800 MHz. Since every path that binds is a bare scan link, a narrower fix
would pad only the SI pins (a delay cell in each link whose launch and
capture sit on different clock gates) and leave the functional paths at
16 ps; that was not built. Either change moves every cell of the layout
and so needs its own release run; release 1.4 keeps +13.9 ps.
