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
Release 1.3 uses them for a change of function, an error mask that firmware
sets by a configuration packet, on release 1.2's base layers.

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

Release 1.3 is release 1.2 with one metal-only ECO, the error mask of
configuration command 7 (interface, "Error mask"). Its base layers are
release 1.2's: the ECO reconnects 133 spare cells and reroutes 274 nets, and
changes the masks of M2 to M7 and V1 to V6 alone. `make final` still builds
release 1.2, and `make signoff` and `make release` rebuild it, apply the ECO
(`make metal-eco ECO=error_mask`) and sign off the ECO's layout at both
levels, `isu_eco` (800 MHz) and `isu_900_eco` (900 MHz), each with a frozen
table against release 1.2's DEF ([runs/r1_error_mask.rst](runs/r1_error_mask.rst)).
The 1.3 figures below are from the whole sign-off runs R1 of the ECO's layout
at commit 21af933 (the ECO; `isu_eco` with the bench of 35015d0), and
excerpts of their reports are in [runs/release_1.3/](runs/release_1.3/); the
release run is in the Status section.
Release 1.2 is commit d012c8e (run S10, `SIGNOFF PASS isu` and
`SIGNOFF PASS isu_900` with the release bars,
[runs/s10_release.rst](runs/s10_release.rst)), release 1.1 is commit 12be80c
(run S9) and release 1.0 is commit ec28171 (run S7); `make final RELEASE=1.2`,
`RELEASE=1.1` and `RELEASE=1.0` rebuild those layouts.

| Target | Limit | 1.3 at 800 MHz, `isu_eco` (R1) | 1.3 at 900 MHz, `isu_900_eco` (R1) | 1.2 (S10), 800 / 900 MHz | Check |
| --- | --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C with 5% OCV, func | >= 0 | +161.9 ps | +31.6 ps | +160.3 / +67.0 ps | sign-off slack |
| Hold at SS and at FF, func and shift | >= 0 | +25.5 ps at SS, +7.6 ps at FF | +25.5 ps at SS, +7.6 ps at FF | +25.3 ps at SS, +14.7 ps at FF | sign-off slack |
| Shift mode at 100 MHz, `scan_en` timed as data | >= 0 | setup +5.47 ns, hold +7.6 ps | setup +5.47 ns, hold +7.6 ps | setup +5.47 ns, hold +14.7 ps | sign-off slack |
| Port budgets and registers on port paths near the mean clock arrival | budgets of doc/spec.rst; 30 ps or 5% of the period | worst group `br*` +161.9 ps; worst port register 10.2 ps from the mean (62.5 allowed) | worst group `br*` +85.2 ps; 10.2 ps (55.6 allowed) | `br*` +160.3 / +83.5 ps; 11.3 ps | sign-off slack and clocks |
| Register clock skew at SS | about release 1.0's 25.3 ps | 23.6 ps (`make eco-clock-report`) | the same | 22.0 ps | clock report |
| SLVT share of cells | <= 25% | 0.7% of 57,896 | the same layout | 0.7% | `make eco-check` |
| Outline | 2:1, long edge south, fixed at RTL freeze | 203.04 x 101.52 um (20,613 um2, 2.000) | the same | the same | sign-off goals |
| Starting utilization | 46% | 45.5% at the floorplan, 50.0% placed | the same | the same | floorplan check |
| Routing and grid on M1 to M7, no M8, M9 or their vias in the GDS | none | none: the own deck finds 0 shapes | the same | the same | sign-off drc (own deck) |
| Static IR drop per rail | <= 3%, SRAMs at 1 mW (800) or 1.125 mW (900) | VDD 2.53%, VSS 2.27% (estimate: SRAM views) | VDD 2.85%, VSS 2.55% (estimate) | 2.52 / 2.26%, 2.84 / 2.54% | sign-off ir |
| Workload power at TT, one instance | none | 33.3 mW | 37.5 mW | 33.3 / 37.4 mW | sign-off power |
| Renamed and issued per 100 cycles | >= 400 | 400 and 400 | the same | the same | bench, workload |
| Dependent issue gap after a one-cycle producer | exactly 1 | 1 in every run | the same | the same | bench |
| Decode in to issue out | <= 7 cycles | 4 in the workload | the same | 4, 7 worst over all runs | bench |
| Mispredict to resumed renaming | <= 5 cycles | 3 | the same | 3 | bench |
| Size | about 50,000 cells and 14 SRAMs | 48,024 synthesized from the patched RTL, 57,896 placed with 1,120 spares, 14 SRAMs, N = 24 | the same | 48,527 synthesized, the same placed | sign-off size and placement |
| Frozen base layers (ECO) | 0 cells added, removed, resized or moved; placement, base layers, clock tree, pins, pin order and outline unchanged | 0, 0, 0, 0; 0 changes in each; 274 nets rerouted | the same | not an ECO | sign-off frozen and goals |
| Spare cells | about 2% of placed cells, one mix in every island | 1,120 in 32 islands, 133 taken by the ECO, 987 left (table in doc/integration.rst) | the same | 1,120, none taken | `make eco-check` |
| Equivalence | the final netlist proved equal to the synthesised one and to the RTL | rtl passes (31 points on random cycles, as in 1.2); equiv leaves 8 register next states undecided, pending, `make eco-cones` stands in | the same | both pass | sign-off equiv, rtl |
| DRC and LVS | no class beyond a stock block's | DRC 0, LVS pass, router 0 | the same | the same | sign-off drc, lvs, routing |
| Coverage | 90% of lines and branches | 100% and 100% | judged at `isu_eco` | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the 2 survivors are reset terms outside the new logic | judged at `isu_eco` | 29 of 30, 20 of 20 | sign-off mutants |
| Hand-off views | committed views equal the rebuilt ones | views/error_mask/ equal | the same views | views/ equal | sign-off rebuilt |
| Timing views against flat timing | agree or pessimistic | within 2.1 ps at SS setup and 1.5 ps at FF hold in every port group (`make view-check` on R1, views/error_mask) | the same | within 1.7 and 1.1 ps | `make view-check` |
| Scan | 16 chains, every flip-flop | 16 chains of 465, shift passes, the 8 mask flip-flops on 8 chains | the same | 16 chains of 464 or 465 | `make eco-scan`, `make eco-check` |

## Status

Release 1.3 is not signed off. The release run S11, a clean clone of
commit 207f51f running `make release`, rebuilt release 1.2's DEF bit for bit
and the ECO's DEF equal to R1's, and gave `SIGNOFF FAIL isu_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults` and `SIGNOFF FAIL isu_900_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults`
([runs/s11_release.rst](runs/s11_release.rst)). Every other check passed at
both levels, with the record check at 22 of 22, and the own checks passed on
the ECO's layout: floorplan and spares with the 133 spares taken (12 of 12), scan shift through the 16 chains of 465, the four-state reset simulation of the patched RTL, the clock report (skew 23.6 ps at SS), the mask set and the cone check with its bad copy. The one open item is the sign-off's
equivalence check of the ECO levels, which stands in signoff/pending as a
fault of the command, and which the release bars do not allow:

- `isu_eco:equiv`, `isu_900_eco:equiv`: the check compares the ECO's netlist
  with a netlist synthesised again from the patched RTL, and synthesis builds
  the free-list signature's XOR trees anew. At the checker's fixed effort 8 of
  7,462 register next states stay undecided (`u_freelist.signature[0..6]`,
  `u_error.err_report[2]`). A longer patience, a synthesis with the error
  report's hierarchy kept, and the project's own equivalence run on the final
  netlist did not decide them. `make eco-cones` stands in: the 8 cones in the
  ECO's netlist equal release 1.2's gate by gate but for the one pin that the
  ECO moved, and release 1.2's own equivalence check proved those cones. The
  sign-off's rtl check of the ECO's netlist against the patched RTL passes.

Release 1.2 (commit d012c8e) stays signed off at both grades (S10). S11
rebuilt its DEF bit for bit from this tree. The configurations of `isu` and
`isu_900` were split so that each level names its design and netlist, with
the same content; CI ran their lock, design, bench, coverage, mutants and
early checks at commit 8d90582 and they passed, but a whole sign-off of `isu`
and `isu_900` was not repeated after the split.

What 1.3 adds:

- Configuration command 7, which writes an 8-bit error mask: bit i stops
  class i from setting `err_report` bit i, judged in the cycle at whose end
  the bit would be set; the mask is 0 after reset
  ([doc/interface.rst](doc/interface.rst), "Error mask").
- The ECO in eco/error_mask/: the RTL patch, the bench patch (written from
  the interface text, with eight directed cases and command 7 in the random
  runs), and the change list on spare cells with its generator. The stage
  gained named groups, pinned or avoided spares, flip-flops stitched into the
  shortest scan chains with buffered long links, a chain file written again,
  and the mask set of an ECO (`make eco-masks`).
- Timing at 900 MHz on the ECO's layout: setup +31.6 ps and hold +7.6 ps
  (1.2: +67.0 and +14.7 ps). The taps on the decode multiplexers cost the
  rename paths about 35 ps.

Open points and known weaknesses:

- The equivalence check of the ECO levels, above.
- The ECO keeps no wire of a net that it reconnects, so its mask set is M2 to
  M7 and V1 to V6; keeping the other branches of a net that only gains a load
  was not tried.
- The islands are chosen by distance in a fixed group order, with one
  avoided spare, not by slack. The islands of columns 3 and 4 next to the
  decode are half used.
- The size is above the planned 50,000 cells: the result lanes and the age
  matrix that the second review called for add about 40% to the synthesized
  block at N = 32, and N is already at the bottom of its range. The planned
  size is corrected to the measured placed cells, and the outline stays at
  the 46% of the RTL freeze.
- 2,374 hold buffers remain from release 1.2, most on the decode inputs and
  the SRAM data pins ([runs/t1_clock_tree.rst](runs/t1_clock_tree.rst)).
- The SRAM views have a typical corner only, so SRAM timing rests on the 10%
  derate and SRAM power and drop on the power of the limits; the sign-off
  marks these as estimates.
- The DRC deck samples 47 of the die's 231 windows, as the sign-off does for
  a die of this size.
- One mutant of release 1.2's default draw survives; each changes nothing
  that the interface defines (doc/verification.rst).
- The hand-off netlist and SPEF are written by `make handoff` and not judged
  directly; the sign-off writes and extracts its own from the same layout.
- `make sim` builds the larger testbench slowly in Verilator (a 10.7 MB C++
  file); CI and the sign-off do not use it, and `make sim-4state` runs the
  twelve runs in seconds.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the trimmed M7 views, runs `signoff run signoff/isu.toml --only
lock,design,bench,coverage,mutants`, takes the flow through placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), proves the placed netlist equal to
the RTL, runs `signoff run --early` on the placed DEF for both levels and holds the layout to
the floorplan, pin table and scan targets. It then checks that the error-mask
change list is the one that its generator writes, and runs the bench of the
patched design (`signoff run signoff/isu_eco.toml --only lock,design,bench`).
It closes with a line of passed and failed steps.

`make signoff` rebuilds release 1.2 from a clean checkout to the GDS with
the hold ECO stage, applies the error-mask ECO (`make metal-eco
ECO=error_mask`, with the patched RTL synthesised for the sign-off), writes
the ECO's hand-off views, runs the whole sign-off of `isu_eco` and then of
`isu_900_eco` on the ECO's layout with the frozen table against release
1.2's DEF, and then the project's own checks on that layout
(`make eco-own-checks`): the floorplan and spare checks with the spares
taken, the scan shift through the ECO's chains, the four-state reset
simulation of the patched RTL, the clock report, the mask set and the cone
check with its bad copy. `make release` is the same run with the release
bars, under which nothing may be open. `make signoff RELEASE=1.2` signs off
release 1.2 as before (78 minutes for S10 on eight cores). After it,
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

A metal-only ECO is a change list in eco/ (eco/drill.eco is the drill's,
eco/error_mask/ holds release 1.3's with its patches). `make metal-eco
ECO=NAME` maps it onto the spares of the layout in build/flow and writes
build/eco_NAME, `make eco-source` and `make eco-synth` make its patched copy
of the design and the netlist synthesised from it, `make eco-signoff
ECO=NAME` runs the sign-off of both levels against the release with a frozen
table, each in build/signoff/LEVEL_NAME, and `make eco-own-checks` runs the
own checks on its layout. `make update-eco-views` copies its hand-off views
into views/NAME.

The project needs these installed tools: the sign-off command `signoff`
(version 1.6d), which judges the design and is the only sign-off; the
synthesis, place-and-route, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst); Verilator,
OpenROAD, KLayout and Python 3; and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated
file and is never committed.
