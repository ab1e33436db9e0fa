# ISU: error-checked rename and issue unit

The ISU renames four operations a cycle onto 128 physical tags and issues up
to four a cycle from four 24-entry issue queues to the execution spine of one
mainframe core. It keeps 32 branch checkpoints of its rename map in six
single-port SRAMs and the queue payloads in eight 1R1W SRAMs, guards every
table with parity or a running signature, and reports errors on an 8-bit
port. It is one flat hard macro on ASAP7 with signals and power grid on M1
to M7, closed at 800 MHz at SS, 0.63 V, 100 C. The chip places eight of them,
one in each core.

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

Release 1.0 is commit ec28171. Its figures are from the release run S7, a
clean clone running `make release` (`signoff run signoff/isu.toml
--release`, then the project's own checks), whose verdict was `SIGNOFF PASS
isu: 31 passed; not applicable: frozen, antenna, levels`
([runs/s7_release.rst](runs/s7_release.rst)). Run S6 signed off the same
layout before the last testbench cases and wrote the recorded figures
([runs/s6_signoff.rst](runs/s6_signoff.rst)); excerpts of the release's
timing and IR reports are in [runs/release_1.0/](runs/release_1.0/).

| Target | Limit | Measured | Check |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C with 5% OCV, func | >= 0 | +116.2 ps | sign-off slack |
| Hold at SS and at FF, func and shift | >= 0 | +25.0 ps at SS, +12.0 ps at FF | sign-off slack |
| Shift mode at 100 MHz, `scan_en` timed as data | >= 0 | setup +5.43 ns, hold +12.0 ps | sign-off slack |
| Port budgets, registers on port paths near the mean clock arrival | 30 ps or 5% of the period | worst 16.6 ps | sign-off clocks |
| SLVT share of cells | <= 25% | 0.4% of 55,914 | `make check-floorplan` |
| Outline | 2:1, long edge south, fixed at RTL freeze | 203.04 x 101.52 um (20,613 um2, 2.000) | sign-off goals |
| Starting utilization | 46% | 45.2% at the floorplan, 48.9% routed | floorplan check |
| Routing and grid on M1 to M7, no M8, M9 or their vias in the GDS | none | none: the own deck finds 0 shapes | sign-off drc (own deck) |
| Static IR drop per rail, SRAMs at 1 mW | <= 3% | VDD 2.49%, VSS 2.24% (estimate: SRAM views) | sign-off ir |
| Renamed and issued per 100 cycles | >= 400 | 400 and 400 | bench, workload |
| Dependent issue gap after a one-cycle producer | exactly 1 | 1 in every run | bench |
| Decode in to issue out | <= 7 cycles | 4 in the workload, 7 worst over all runs | bench |
| Mispredict to resumed renaming | <= 5 cycles | 3 | bench |
| Size | about 50,000 cells and 14 SRAMs | 47,864 synthesized, 55,914 placed, 14 SRAMs, N = 24 (planned size corrected, doc/spec.rst) | sign-off size and placement |
| DRC and LVS | no class beyond a stock block's | DRC 0, LVS pass, router 0 | sign-off drc, lvs, routing |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (seed 3: 27 of 30, 20 of 20) | sign-off mutants |
| Review findings kept covered | each serious finding's fix taken out fails the bench | 8 of 8 faults caught | sign-off faults |
| Hand-off views | committed views equal the rebuilt ones | LEF and Liberty at SS and FF equal | sign-off rebuilt |
| Scan | 16 chains, every flip-flop | 16 chains of 464 or 465, shift passes | `make check-scan` |

## Status

The block is released: S7 gave `SIGNOFF PASS` with the release bars at the
only level, `isu`, and every own check passed on the same layout. The RTL is
frozen at commit 10fc2bd with N = 24, the outline is fixed at 203.04 x 101.52
um, and the hand-off views in views/ are those of the released layout. No
item is pending, so there is no signoff/pending.

Open points and known weaknesses:

- The size is above the planned 50,000 cells: the result lanes and the age
  matrix that the second review called for add about 40% to the synthesized
  block at N = 32, and N is already at the bottom of its range. The planned
  size is corrected to the measured placed cells, and the outline stays at
  the 46% of the RTL freeze.
- Hold at FF has 12.0 ps of margin, on decode input pins, whose minimum
  input delay is 0. The timing views read the inputs' hold up to 18 ps
  better than the flat sign-off (doc/integration.rst).
- About 2,000 hold buffers remain, most of them on the inputs and the
  checkpoint SRAM data pins, for the causes given in
  [runs/h_hold_scan_en.rst](runs/h_hold_scan_en.rst).
- The SRAM views have a typical corner only, so SRAM timing rests on the 10%
  derate and SRAM power and drop on the 1 mW of the limits; the sign-off marks
  these as estimates.
- The DRC deck samples 47 of the die's 231 windows, as the sign-off does for
  a die of this size.
- One mutant of the default draw and three of the seed-3 draw survive; each
  changes nothing that the interface defines (doc/verification.rst), and two
  are reset terms that a later revision can drop (doc/design_review.rst).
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
the RTL, runs `signoff run --early` on the placed DEF and holds the layout to
the floorplan, pin table and scan targets. It closes with a line of passed and
failed steps.

`make signoff` rebuilds everything from a clean checkout to the GDS with the
hold ECO stage and the hand-off views, runs the whole sign-off, and then the
project's own checks (40 minutes in all for S6 and 59 for S7, with six
cores and other runs beside them): the floorplan and scan targets with
the pin table and the SLVT share, the scan shift of the final netlist through every chain, the
four-state reset simulation and the clock report. `make release` is the same
run with the release bars, under which nothing may be open. After it,
`make reports SIGNOFF_OUT=build/signoff/isu` writes the timing and IR report
set, `make view-check` times the committed views against the port budgets and
`make power-ss` gives the workload power at SS. `make handoff` writes the
hand-off views into build/handoff/, and `make update-views` copies the
abstract and timing views into views/ after a layout change. Other targets:
`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`,
`pin-order`, `hold-buffers`, `scan-en-report`, `floorplan-picture`, `sim`,
`checks`.

The project needs these installed tools: the sign-off command `signoff`
(version 1.6d), which judges the design and is the only sign-off; the
synthesis, place-and-route, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst); Verilator,
OpenROAD, KLayout and Python 3; and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated
file and is never committed.
