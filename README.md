# ISU: error-checked rename and issue unit

The ISU renames four operations a cycle onto 128 physical tags and issues up
to four a cycle from four 24-entry issue queues to the execution spine of one
mainframe core. It keeps 32 branch checkpoints of its rename map in six
single-port SRAMs and the queue payloads in eight 1R1W SRAMs, guards every
table with parity or a running signature, and reports errors on an 8-bit
port. It is one flat hard macro on ASAP7 with signals and power grid on M1
to M7, closed at SS, 0.63 V, 100 C in two speed grades on one layout:
800 MHz (sign-off level `isu`) and 900 MHz (level `isu_900`). The chip
places eight of them, one in each core. From release 1.2 it carries 1,120
spare cells in 32 islands, so that a late fix can be made in metal alone,
and a scripted metal-only ECO stage that maps a change list onto them.

![Floorplan: registers and SRAMs by unit, M7 straps, pin groups on the south edge](doc/images/isu_floorplan.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and their
cycle-by-cycle behaviour in [doc/interface.rst](doc/interface.rst), the
integration notes and hand-off views in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the testbench in
[doc/verification.rst](doc/verification.rst). The runs that made the figures
are recorded in [runs/](runs/README.rst). The routed layout is in
[doc/images/isu_layout.png](doc/images/isu_layout.png).

## Targets and results

Release 1.2 is commit d012c8e. It keeps the RTL, outline, SRAMs, pins
and shift mode of release 1.1, and adds the spare islands, a clock tree
rebalanced after the SRAM gates' lift, and the metal-only ECO stage. Its
figures are from the release run S10, a clean clone running `make release`
(`signoff run --release` on `signoff/isu.toml` and `signoff/isu_900.toml`,
then the project's own checks), whose verdicts were `SIGNOFF PASS isu: 31 passed; not applicable: frozen, antenna, levels` and
`SIGNOFF PASS isu_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` ([runs/s10_release.rst](runs/s10_release.rst)). Excerpts of its
timing and IR reports are in [runs/release_1.2/](runs/release_1.2/). The
commits after d012c8e add only run records, report excerpts and documents.
Release 1.1 is commit 12be80c (run S9) and release 1.0 is commit ec28171
(run S7); `make final RELEASE=1.1` and `make final RELEASE=1.0` rebuild their
layouts, whose DEFs come out equal to those releases'
([runs/b1_release_builds.rst](runs/b1_release_builds.rst)).

| Target | Limit | 800 MHz, `isu` (S10) | 900 MHz, `isu_900` (S10) | Check |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C with 5% OCV, func | >= 0 | +160.3 ps | +67.0 ps | sign-off slack |
| Hold at SS and at FF, func and shift | >= 0 | +25.3 ps at SS, +14.7 ps at FF | the same | sign-off slack |
| Shift mode at 100 MHz, `scan_en` timed as data | >= 0 | setup +5.47 ns, hold +14.7 ps | the same | sign-off slack |
| Port budgets | shares of the period (doc/spec.rst) | worst group `br*` +160.3 ps | worst group `br*` +83.5 ps | sign-off slack |
| Registers on port paths near the mean clock arrival | 30 ps or 5% of the period | worst 11.3 ps (62.5 allowed) | worst 11.3 ps (55.6 allowed) | sign-off clocks |
| Register clock skew at SS | about release 1.0's 25.3 ps | 22.0 ps (50.8 ps in release 1.1, 25.3 ps in 1.0) | the same | sign-off clocks |
| SLVT share of cells | <= 25% | 0.7% of 57,896 | the same layout | `make check-floorplan` |
| Outline | 2:1, long edge south, fixed at RTL freeze | 203.04 x 101.52 um (20,613 um2, 2.000) | the same | sign-off goals |
| Starting utilization | 46% | 45.5% at the floorplan, 50.0% placed | the same | floorplan check |
| Routing and grid on M1 to M7, no M8, M9 or their vias in the GDS | none | none: the own deck finds 0 shapes | the same | sign-off drc (own deck) |
| Static IR drop per rail | <= 3%, SRAMs at 1 mW (800) or 1.125 mW (900) | VDD 2.52%, VSS 2.26% (estimate: SRAM views) | VDD 2.84%, VSS 2.54% (estimate) | sign-off ir |
| Workload power at TT, one instance | none | 33.3 mW | 37.4 mW | sign-off power |
| Renamed and issued per 100 cycles | >= 400 | 400 and 400 | the same | bench, workload |
| Dependent issue gap after a one-cycle producer | exactly 1 | 1 in every run | the same | bench |
| Decode in to issue out | <= 7 cycles | 4 in the workload, 7 worst over all runs | the same | bench |
| Mispredict to resumed renaming | <= 5 cycles | 3 | the same | bench |
| Size | about 50,000 cells and 14 SRAMs | 48,527 synthesized, 57,896 placed with 1,120 spares, 14 SRAMs, N = 24 (planned size corrected, doc/spec.rst) | the same | sign-off size and placement |
| Spare cells | about 2% of placed cells, one mix in every island, no register over about 25 um from an island | 1,120 (1.9%) in 32 islands of 35; farthest flip-flop 15.2 um, farthest cell 16.4 um; fixed, tied, off the chains and unchanged at every stage | the same | `make check-floorplan`, the flow's spare check |
| Metal-only ECO drill (not released) | frozen base layers, both grades close | E1: 0 cells added, removed, resized or moved, 3 nets rerouted (the 3 that changed), `SIGNOFF PASS isu_eco`, setup +160.25 ps | `SIGNOFF PASS isu_900_eco`, setup +66.97 ps | ECO sign-off with a frozen table |
| DRC and LVS | no class beyond a stock block's | DRC 0, LVS pass, router 0 | the same | sign-off drc, lvs, routing |
| Coverage | 90% of lines and branches | 100% and 100% | the same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | the same | sign-off mutants |
| Review findings kept covered | each serious finding's fix taken out fails the bench | 8 of 8 faults caught | judged at `isu` | sign-off faults |
| Hand-off views | committed views equal the rebuilt ones | LEF and Liberty at SS and FF equal | the same views | sign-off rebuilt |
| Timing views against flat timing | agree or pessimistic | within 1.7 ps at SS setup and 1.1 ps at FF hold in every port group (`make view-check`, S10) | the same | `make view-check` |
| Scan | 16 chains, every flip-flop | 16 chains of 464 or 465, shift passes; the 128 spare flip-flops off the chains | the same | `make check-scan`, `make check-floorplan` |

## Status

Release 1.2 is signed off at both grades: S10 gave `SIGNOFF PASS` with the
release bars for `isu` and `isu_900` on one GDS, and every own check passed
on the same layout. The RTL is frozen at commit 10fc2bd with N = 24, the
outline is fixed at 203.04 x 101.52 um, and the hand-off views in views/ are
those of the released layout. No item is pending, so there is no
signoff/pending.

What 1.2 adds:

- Spare islands for metal-only ECOs: 32 islands of 35 LVT cells on an 8 by 4
  grid (NAND2, NOR2, inverters, AOI22, OAI22, XOR2, AO22, buffers, scan
  flip-flops on the tree, ties), placed after global placement, fixed,
  don't-touch apart from the flip-flops, and checked unchanged after every
  stage ([runs/p2_spares.rst](runs/p2_spares.rst), specification "Spare
  cells", integration notes "Spare cells and metal-only ECOs").
- The metal-only ECO stage, `make metal-eco ECO=NAME`, with its sign-off
  configurations `signoff/isu_eco.toml` and `signoff/isu_900_eco.toml`. The
  drill E1 took one spare buffer through it and signed the result off at
  both levels against the release
  ([runs/e1_eco_drill.rst](runs/e1_eco_drill.rst)).
- The clock tree rebalanced at its cause: the SRAM gates' lift had loaded
  four trunk nets, and twin trunk buffers now carry the lifted gates. The
  register skew at SS fell from 50.8 to 22.0 ps, and the FF hold margin rose
  from 10.9 to 14.7 ps ([runs/t1_clock_tree.rst](runs/t1_clock_tree.rst)).

Open points and known weaknesses:

- The size is above the planned 50,000 cells: the result lanes and the age
  matrix that the second review called for add about 40% to the synthesized
  block at N = 32, and N is already at the bottom of its range. The planned
  size is corrected to the measured placed cells, and the outline stays at
  the 46% of the RTL freeze.
- 2,374 hold buffers remain, 238 more than in 1.1. Most are on the decode
  inputs (1,070), whose registers no longer sit early now that the tree is
  balanced, and on the SRAM data pins (610), for the causes given in
  [runs/t1_clock_tree.rst](runs/t1_clock_tree.rst).
- The ECO stage places gates by distance alone, not by slack. A group of
  several gates joined by new nets has not been taken through it, nor has a
  spare flip-flop, which an ECO must also stitch into a chain.
- The ECO's frozen table holds no wiring layer, since a net that an ECO
  reconnects loses its old wire on whatever layers it ran. So an ECO's mask
  set is every layer that its nets used, which the drill's record names.
- The SRAM views have a typical corner only, so SRAM timing rests on the 10%
  derate and SRAM power and drop on the power of the limits; the sign-off
  marks these as estimates.
- The DRC deck samples 47 of the die's 231 windows, as the sign-off does for
  a die of this size.
- One mutant of the default draw survives (three of the seed-3 draw in run
  M2); each changes nothing that the interface defines
  (doc/verification.rst), and two are reset terms that a later revision can
  drop (doc/design_review.rst).
- The hand-off netlist and SPEF are written by `make handoff` and not judged
  directly; the sign-off writes and extracts its own from the same layout.
- `make sim` builds the larger testbench slowly in Verilator: its main C++
  file is 10.7 MB, and its compile had not ended after 12 minutes, where the
  sign-off's own build of the same bench takes about 4. CI and the sign-off
  do not use it; `make sim-4state` runs the twelve runs in 7.8 s.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the trimmed M7 views, runs `signoff run signoff/isu.toml --only
lock,design,bench,coverage,mutants`, takes the flow through placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), proves the placed netlist equal to
the RTL, runs `signoff run --early` on the placed DEF for both levels and holds the layout to
the floorplan, pin table and scan targets. It closes with a line of passed and
failed steps.

`make signoff` rebuilds everything from a clean checkout to the GDS with the
hold ECO stage and the hand-off views, runs the whole sign-off of `isu` and
then of `isu_900` on the same layout, and then the project's own checks
(78 minutes in all for S10 on eight cores, with other runs beside it): the floorplan and scan targets with
the pin table and the SLVT share, the scan shift of the final netlist through every chain, the
four-state reset simulation and the clock report. `make release` is the same
run with the release bars, under which nothing may be open. After it,
`make reports SIGNOFF_OUT=build/signoff/isu_900` writes the timing and IR
report set of a level, `make view-check` times the committed views against the port budgets and
`make power-ss` gives the workload power at SS. `make handoff` writes the
hand-off views into build/handoff/, and `make update-views` copies the
abstract and timing views into views/ after a layout change. Other targets:
`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`,
`pin-order`, `hold-buffers`, `slvt-report`, `scan-en-report`,
`floorplan-picture`, `sim`, `checks`. The flow builds the layout of release
1.2 at the 900 MHz grade; `make final RELEASE=1.1` and `make final
RELEASE=1.0` build the layouts of those releases in build/flow_1.1 and
build/flow_1.0.

A metal-only ECO is a change list in eco/ (eco/drill.eco is the drill's).
`make metal-eco ECO=NAME` maps it onto the spares of the layout in
build/flow and writes build/eco_NAME, `make eco-signoff ECO=NAME` runs the
sign-off of both levels against the release with a frozen table, each in
build/signoff/LEVEL_NAME, and then `make eco-check ECO=NAME`, the floorplan,
scan and spare checks with the spares that the ECO took.

The project needs these installed tools: the sign-off command `signoff`
(version 1.6d), which judges the design and is the only sign-off; the
synthesis, place-and-route, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst); Verilator,
OpenROAD, KLayout and Python 3; and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated
file and is never committed.
