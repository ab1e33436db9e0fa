Runs
====

Each row is one run of the flow from a committed state, in its own build
folder. Slack is the worst setup slack at SS in func mode; hold is the worst
hold slack at FF. Overflow counts global-route gcell edges over capacity.
Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 37fb669
     - placement
     - +62 (ideal clocks), +40 (global-route parasitics)
     - 0
     - not timed
     - 15 edges at capacity, 0 over after adjustment
     - not run
     - 8,336
     - p1_placement.rst
   * - S1
     - a3c8fae
     - whole sign-off, failed on coverage, mutants and record
     - +64 (sign-off, func)
     - 0
     - +9 (func and shift)
     - 0 over capacity
     - 0 (23,016 stock markers not judged)
     - 8,909
     - s1_signoff.rst
   * - G1 to G3
     - a3c8fae
     - final DEF, power and ir only
     - +44 to +74 (flow, routed)
     - 0
     - -3.1 to +9.7 (flow)
     - 0 over capacity
     - router 0, deck not run
     - about 8,900
     - grid.rst
   * - S2
     - fc13256
     - whole sign-off, SIGNOFF PASS
     - +91.6 (sign-off, func)
     - 0
     - +7.6 (func and shift, FF)
     - 0 over capacity
     - 0 (32,566 stock markers not judged)
     - 8,827
     - s2_signoff.rst
   * - S3
     - c419088
     - whole sign-off from a clean clone, SIGNOFF PASS, record passed
     - +91.6 (sign-off, func)
     - 0
     - +7.6 (func and shift, FF)
     - 0 over capacity
     - 0 (32,566 stock markers not judged)
     - 8,827
     - s3_signoff.rst
   * - T1
     - 9bdb570
     - routed, sign-off timing and layout checks only, before the ECO
     - +86.9 (sign-off, func)
     - 0
     - +4.8 (func and shift, FF)
     - 0 over capacity
     - router 0, deck not run
     - 9,619
     - s4_signoff.rst
   * - S4
     - 8029058
     - whole sign-off after the second review, with the hold ECO, SIGNOFF PASS
     - +86.9 (sign-off, func)
     - 0
     - +11.1 (func and shift, FF)
     - 0 over capacity
     - 0 (34,848 stock markers not judged)
     - 9,668
     - s4_signoff.rst
   * - S5
     - 98fb72d
     - whole sign-off from a clean clone, SIGNOFF PASS, record passed
     - +86.9 (sign-off, func)
     - 0
     - +11.1 (func and shift, FF)
     - 0 over capacity
     - 0 (34,848 stock markers not judged)
     - 9,668
     - s5_signoff.rst
   * - H0
     - a818bd0
     - rebuilt S4 layout; hold buffers counted, ``scan_en`` timed in shift mode
     - +86.9 (sign-off, func)
     - 0
     - +11.1 (sign-off, func and shift, FF)
     - 0 over capacity
     - not run
     - 9,735
     - h_hold_scan_en.rst
   * - H1 to H6
     - a818bd0 with the changes of a789f4b, step by step
     - tree stage or routed, flow reports only
     - +75.1 to +105.2 (flow, routed)
     - 0
     - +14.0 (flow, after the ECO)
     - 0 over capacity
     - router 0, deck not run
     - 9,428 to 9,482
     - h_hold_scan_en.rst
   * - T2
     - a789f4b
     - routed layout of H5, sign-off timing and logic only
     - +116.2 (sign-off, func)
     - 0
     - +12.0 (func and shift, FF)
     - 0 over capacity
     - router 0, deck not run
     - 9,451
     - h_hold_scan_en.rst
   * - S6
     - 3ef6246
     - whole sign-off from a clean clone, SIGNOFF PASS, figures recorded
     - +116.2 (sign-off, func)
     - 0
     - +12.0 (func and shift, FF)
     - 0 over capacity
     - 0 (35,720 stock markers not judged)
     - 9,384
     - s6_signoff.rst
   * - M1, M2
     - 10fc2bd RTL, testbench with age_pairs and entry_lanes
     - sign-off design, bench, coverage and mutants only, default draw and seed 3
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - m_mutants.rst
   * - S7
     - ec28171
     - release 1.0: whole sign-off with the release bars from a clean clone, SIGNOFF PASS, record passed
     - +116.2 (sign-off, func)
     - 0
     - +12.0 (func and shift, FF)
     - 0 over capacity
     - 0 (35,720 stock markers not judged)
     - 9,384
     - s7_release.rst
   * - G0
     - ec28171 layout, isu_900 limits
     - release 1.0 layout, sign-off timing of isu_900 only
     - -22.8 (sign-off, func, 900 MHz), 11 endpoints
     - -86.3
     - +11.95 (func and shift, FF)
     - not read
     - not run
     - 9,384
     - a1_900.rst
   * - A1
     - 883c8bb
     - whole flow at 1111 ps, sign-off timing, power and ir of isu_900
     - +41.5 (sign-off, func, 900 MHz)
     - 0
     - +10.9 (func and shift, FF)
     - 0 over capacity, 17 edges over the adjusted capacity by one track (13 in release 1.0)
     - router 0, deck not run
     - 9,505 (flow)
     - a1_900.rst
   * - V1
     - 3eb6e7e flow, S7 layout
     - hand-off views of the release 1.0 layout, view check against S7
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - v1_views.rst
   * - S8
     - 3cbf4b7
     - whole sign-off of isu and isu_900 on the 900 MHz layout from a clean clone, SIGNOFF PASS at both, figures recorded
     - +159.3 (isu), +41.5 (isu_900)
     - 0
     - +10.9 (func and shift, FF)
     - 0 over capacity, 17 edges over the adjusted capacity by one track
     - 0 (35,072 stock markers not judged)
     - 9,438
     - s8_signoff.rst
   * - S9
     - 12be80c
     - release 1.1: whole sign-off of isu and isu_900 with the release bars from a clean clone, SIGNOFF PASS at both, record passed
     - +159.3 (isu), +41.5 (isu_900)
     - 0
     - +10.9 (func and shift, FF)
     - 0 over capacity, 17 edges over the adjusted capacity by one track
     - 0 (35,072 stock markers not judged)
     - 9,438
     - s9_release.rst
   * - T1
     - e206790 flow with the tree rebalanced, 1.1 netlist without spares
     - whole flow, sign-off timing of isu and isu_900
     - +72.5 (sign-off, func, 900 MHz), +167.4 (800 MHz)
     - 0
     - +11.99 (func and shift, FF)
     - not read
     - router 0, deck not run
     - 9,530 (flow)
     - t1_clock_tree.rst
   * - B1
     - e206790, RELEASE=1.0 and RELEASE=1.1
     - whole flow from synthesis, DEF and GDS compared with S7 and S9
     - as S7 and S9
     - as S7 and S9
     - as S7 and S9
     - as S7 and S9
     - as S7 and S9
     - DEF equal to S7's and S9's
     - b1_release_builds.rst
   * - C1
     - e96d593
     - release 1.2 layout with spares: sign-off placement, routing, timing, power and drop of isu and isu_900, figures recorded
     - +67.0 (isu_900)
     - 0
     - +14.7 (func and shift, FF)
     - not read
     - router 0, deck not run
     - 9,667 (flow)
     - p2_spares.rst, t1_clock_tree.rst
   * - E1
     - 90e1332, eco/drill.eco on the C1 layout
     - metal-only ECO drill, not released: whole sign-off of isu_eco and isu_900_eco with the frozen table, SIGNOFF PASS at both
     - +160.25 (800 MHz), +66.97 (900 MHz)
     - 0
     - +14.7 (func and shift, FF)
     - not read
     - 0 (deck and router)
     - 0 cells added or moved, 3 nets rerouted
     - e1_eco_drill.rst
   * - S10
     - d012c8e
     - release 1.2: whole sign-off of isu and isu_900 with the release bars from a clean clone, SIGNOFF PASS at both, record passed
     - +160.3 (isu), +67.0 (isu_900)
     - 0
     - +14.7 (func and shift, FF)
     - not read
     - 0 (35,830 stock markers not judged)
     - 9,667 (flow)
     - s10_release.rst
   * - R1
     - 21af933 (ECO), 35015d0 (bench)
     - release 1.3 trial: the error-mask ECO on release 1.2's layout, whole sign-off of isu_eco and isu_900_eco with --record; isu_eco SIGNOFF OPEN (equiv, pending), isu_900_eco FAIL (equiv, and the bench's fault M8 before 35015d0)
     - +161.9 (isu_eco), +31.6 (isu_900_eco)
     - 0
     - +7.6 (func and shift, FF)
     - not read
     - 0 (frozen: 0 cells added, removed, resized or moved; 274 nets rerouted)
     - 9,667 (flow, unchanged)
     - r1_error_mask.rst
   * - S11
     - 207f51f
     - release 1.3: make release from a clean clone, release 1.2 rebuilt bit for bit, the ECO applied (DEF equal to R1's), whole sign-off of isu_eco and isu_900_eco with the release bars: SIGNOFF FAIL at both, 30 passed, failed equiv (pending, tool); own checks passed; 98.5 min
     - +161.9 (isu_eco), +31.6 (isu_900_eco)
     - 0
     - +7.6 (func and shift, FF)
     - not read
     - 0 (frozen: 0 cells changed; 274 nets rerouted)
     - 9,667 (flow, unchanged)
     - s11_release.rst
   * - L0 to L4
     - 2fef15b to 354da28
     - release 1.4 trials: the flow on the RTL with the mask, from the SRAM clock step's division by zero (L0) through no setup margin (L1, +35.7 ps in the router at 900 MHz), a margin of 60 ps (L2, rst_n without port buffer), 30 ps (L3) and 60 ps with the port nets kept (L4, taken)
     - +35.7 (L1) to +105.6 (L2), +103.4 (L4), router, 900 MHz
     - 0
     - +14.3 to +16.0 (router, FF)
     - not read
     - router 0
     - 9,580 (L1) to 9,693 (L2)
     - r2_release_1.4.rst
   * - R2
     - 354da28 (layout), 68a6d47 (record)
     - release 1.4: whole sign-off of isu stopped for memory at faults after every other check passed; the figure checks of both levels with --record
     - +200.9 (isu), +122.8 (isu_900)
     - 0
     - +13.9 (func and shift, FF)
     - not read
     - 0 at isu in the whole run (36,764 stock markers not judged)
     - 9,628 (flow), 8,336 um2 of cells (sign-off)
     - r2_release_1.4.rst
   * - S12
     - 2367b69
     - release 1.4: make release from a clean clone, both DEFs bit for bit (1.4 09fb945f, 1.2 a00afa28); SIGNOFF PASS isu with the release bars (32 passed, faults 8 of 8, record 21 of 21, 155 min at 6 jobs); the machine was shut down during the sign-off of isu_900 and the own checks, which gave no verdict
     - +200.9 (isu)
     - 0
     - +13.9 (func and shift, FF)
     - not read
     - 0 (36,764 stock markers not judged)
     - 9,628 (flow)
     - s12_release.rst
   * - Q1
     - 6404580
     - releases 1.0 to 1.3 rebuilt on a new machine, each DEF bit for bit; release 1.3's two tool rows (equiv) tried again: the same 8 undecided registers
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - unchanged
     - q1_tool_rows.rst
   * - Q2
     - 42ec3d3 and the drill's guard
     - release 1.3 rebuilt (DEF bit for bit); its two tool rows (equiv) tried again: the same 8 undecided registers, eco-cones 8 of 8 and its bad copy failing; the drill tied to release 1.2's layout, since its names are 1.2's netlist's
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - unchanged
     - q2_tool_rows.rst
   * - H2
     - 355ce18
     - hold trial, part of no release: the routed ECO's hold aim at 18 ps (flow/trial_hold.tcl), slack checks of both levels
     - +198.4 (isu), +121.7 (isu_900)
     - 0
     - +15.0 (func and shift, FF)
     - not read
     - router 0
     - 9,676 (flow)
     - h2_hold_aim.rst
   * - S13
     - 6404580
     - release 1.4: make release from a clean clone on a new machine, both DEFs bit for bit (1.4 09fb945f, 1.2 a00afa28); SIGNOFF PASS isu (31 passed; faults 8 of 8, record 21 of 21; 134 min at 6 jobs) and SIGNOFF PASS isu_900 (29 passed, record 21 of 21; 49 min at 14 jobs), with the release bars; own checks passed; 206 min in all
     - +200.9 (isu), +122.8 (isu_900)
     - 0
     - +13.9 (func and shift, FF)
     - not read
     - 0 (36,764 stock markers not judged)
     - 9,628 (flow), 8,336 um2 of cells (sign-off)
     - s13_release.rst
   * - R3
     - f3280db
     - final layout of release 1.5's RTL with release 1.4's flow, slack check of isu_900
     - +106.3 (isu_900)
     - 0
     - +7.4 (func and shift, FF, on an input)
     - rerouted in the ECO, 0 after
     - router 0
     - 9,708 (flow)
     - r3_release_1.5.rst
   * - H3
     - f3280db
     - hold trial: the ECO's input hold margin of 10 ps, slack check of isu_900
     - +68.7 (isu_900)
     - 0
     - +14.2 (func and shift, FF)
     - rerouted in the ECO, 0 after
     - router 0
     - 9,724 (flow)
     - r3_release_1.5.rst
   * - H4
     - b202b4d
     - release 1.5's layout: H3 with the ECO's setup floor at 90 ps, slack checks and figures of record at both levels
     - +106.0 (isu_900)
     - 0
     - +14.2 (func and shift, FF)
     - rerouted in the ECO, 0 after
     - router 0
     - 9,724 (flow), 8,432 um2 of cells (sign-off)
     - r3_release_1.5.rst
   * - S14
     - e09e50e
     - release run of release 1.5 from a clean clone, SIGNOFF PASS at both levels
     - +188.4 (isu), +106.0 (isu_900)
     - 0
     - +14.2 (func and shift, FF)
     - not read
     - 0 (36,653 stock markers not judged)
     - 9,724 (flow), 8,432 um2 of cells (sign-off)
     - s14_release.rst
