R2: release 1.4, the error mask in the base layers
===================================================

Release 1.4 is built from the RTL with the error mask (rtl/isu_error_report.sv
is release 1.3's patched copy) on release 1.2's floorplan, at 8 threads, in
build/flow. Release 1.2 is built beside it in build/flow_1.2 from the sources
that ``make base-source`` derives, and its DEF is the start of the frozen
footprint table of both levels.

Trials
------

The figures are the router's own, at 900 MHz (1111 ps), from
build/flow/reports/*_slack.txt. Each trial is one run of ``make final``
(about 4 minutes).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup SS, place / tree / global route / final
     - Hold FF, final
     - SLVT, final
     - What it showed
   * - L0
     - release 1.2's flow on the new RTL
     - none
     - none
     - none
     - the SRAM clock step divided by zero: one buffer that the lifted SRAM
       gates passed was left without a load, and its mean load arrival had
       no pins
   * - L1
     - such buffers removed (none in release 1.2)
     - +66.9 / +45.1 / +24.0 / +35.7 ps
     - +14.3 ps
     - 1.9% at placement
     - the worst path, br_ckpt_q[1] to queue 1's occupancy count, was 21 ps
       worse than the next; its adder tree was one full adder deeper than
       in release 1.2, and the repair, which stops at zero slack, never
       touched it
   * - L2
     - setup repair aims at 60 ps (``setup_margin``) from placement to
       global route
     - +101.2 / +92.4 / +81.1 / +105.6 ps
     - +16.0 ps
     - 8.7% of 57,804 cells
     - the sign-off's electrical check failed: rst_n met logic without a
       port buffer, because the repair had taken the buffer out on the
       short reset paths
   * - L3
     - margin 30 ps, for comparison (not taken)
     - +69.9 (tree) / +52.6 / +63.9 ps
     - +16.0 ps
     - 1.6% of 56,920 cells
     - enough for release 1.2's margin at 900 MHz in the router, with half
       the margin that a later ECO's taps could take (release 1.3's cost
       35 ps)
   * - L4
     - margin 60 ps, and the nets between the ports and their buffers kept
       from placement on (``keep_port_nets``)
     - +126.2 / +109.9 / +86.5 / +103.4 ps
     - +15.9 ps
     - 1.7% of 57,383 cells
     - taken: rst_n has one buffer, and most SLVT of L2 had been spent on
       the reset paths

L4's final DEF has md5 09fb945f, built twice in different folders with the
same result. The margin and the kept port nets are set in flow/settings.tcl,
and the overlays flow/release_1.0.tcl to release_1.2.tcl set both to 0, so
that the older releases keep their flow.

Sign-off
--------

The first whole run of L4 (``signoff run -j 12 signoff/isu.toml --record``)
passed every check up to gatesim, equiv, rtl and frozen included, and was
then killed by the kernel for memory in its faults check: the eight fault
copies each compiled the bench at about 5 GB, all at once at 12 jobs, and
took the 47 GB machine. ``make signoff`` therefore runs the ``isu`` level at
6 jobs at most. A faults check alone at 4 jobs (build/faults_j4) then ran the
copies four at a time.

The figures of record came from runs of the checks that give them, at both
levels, with ``--record --only bench,placement,goals,exceptions,slack,power,
size,constrained,routing``:

.. code-block:: none

   SIGNOFF PARTIAL isu (not signed off): 9 passed; not applicable: record
   figures: ... synth_cells=48024 cell_area_um2=8335.7 wire_length_um=5.1959e+05 power_mw=32.956
            period_ns=1.25 setup_slack_ns=0.20091 hold_slack_ns=0.013894 timed_endpoints=40714
   SIGNOFF PARTIAL isu_900 (not signed off): 9 passed; not applicable: record
   figures: ... power_mw=37.048 period_ns=1.111 setup_slack_ns=0.12276 hold_slack_ns=0.013894

The release run S12 is the whole sign-off of both levels on this layout from
a clean clone (runs/s12_release.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (S10), 800 / 900 MHz
     - 1.3 (R1), 800 / 900 MHz
     - 1.4 (R2), 800 / 900 MHz
   * - setup at SS, func
     - +160.3 / +67.0 ps
     - +161.9 / +31.6 ps
     - +200.9 / +122.8 ps
   * - hold at FF, func and shift
     - +14.7 ps
     - +7.6 ps
     - +13.9 ps
   * - hold at SS and TT
     - +25.3, +23.6 ps
     - +25.5 ps at SS
     - +33.3, +22.7 ps
   * - workload power at TT
     - 33.3 / 37.4 mW
     - 33.3 / 37.5 mW
     - 33.0 / 37.0 mW
   * - synthesized and placed cells
     - 48,527 and 57,896
     - 48,024 and 57,896
     - 48,024 and 57,383
   * - cell area, wire length
     - 8,374 um2
     - 8,374 um2
     - 8,336 um2, 519,594 um

The worst setup path at 800 MHz runs from the ``br_ckpt[0]`` input to
``u_checkpoint.kill_valid``. The worst hold path at FF is a scan link from
``g_queue[1].u_queue.u_port.iss_src2[6]`` into an entry's SI, 0.8 ps short
of release 1.2's worst hold slack, which is the aim that this release
missed. The mask costs no path its place near the top: its flip-flops and
logic sit with the error report, and none of the ten worst setup paths of
the router's report passes through them.

Footprint and spares
--------------------

The frozen table (pins, pin order and outline against release 1.2's DEF)
passed at ``isu``, and the abstract LEF that ``make handoff`` writes is
byte for byte release 1.2's. ``make check-floorplan`` on the final layout:

.. code-block:: none

   PASS scan chains: 16 chains (settings 16), lengths 465 to 465, 7440 of 7440 flops on a chain, 0 on two,
        scan ports at the east end; 128 spare flops, 128 free and off the chains, 0 taken
   PASS spare cells: 32 islands (8 x 4 planned), 1120 spares, 0 taken; farthest flop 14.99 um
   PASS slvt share: SLVT 1.7% of 57383 cells (at most 25%): L 56406, SL 977
   floorplan: 0 of 12 failed

The eight mask flip-flops (``u_error.mask[0..7]``) are on chain 6, where the
stitching by location put them.

Older releases
--------------

With the flow changes in place, ``make final RELEASE=1.2``, ``RELEASE=1.1``
and ``RELEASE=1.0`` rebuilt their DEFs bit for bit (a00afa28, aa45d143,
1784d59d), and ``make metal-eco RELEASE=1.3`` rebuilt release 1.3's
(3f246d81). ``make signoff RELEASE=1.2`` now stops with a message, and
``make check-base-layout`` fails on release 1.4's DEF in place of 1.2's.
