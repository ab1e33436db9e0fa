# ISU: error-checked rename and issue unit

The ISU renames four operations a cycle onto 128 physical tags and issues up
to four a cycle from four 24-entry issue queues to the execution spine of one
mainframe core. It keeps 32 branch checkpoints of its rename map in six
single-port SRAMs and the queue payloads in eight 1R1W SRAMs, guards every
table with parity or a running signature, and reports errors on an 8-bit
port. It is one flat hard macro on ASAP7 with signals and power grid on M1
to M7, closed at SS, 0.63 V, 100 C in two speed grades on one layout:
800 MHz (sign-off level `isu`) and 900 MHz (level `isu_900`). The chip
places eight of them, one in each core. It carries 1,120 spare cells in 32
islands, so that a late fix can be made in metal alone, and a scripted
metal-only ECO stage that maps a change list onto them. Release 1.5, the
current one, renames a decode group of operations with one branch in any
slot in one cycle, and is pin-compatible with releases 1.2 to 1.4.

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

Release 1.5 is built from the RTL, which now ends a rename group only before a
second branch, or before a packet or reserved kind that follows the branch of
its rename group (interface, "Rename groups"), on release 1.2's floorplan: the
same outline, pins and pin order (the sign-off's frozen table against release
1.2's DEF), the same SRAM places, grid and spare islands, with all 1,120
spares free. Its layout is run H4's
([runs/r3_release_1.5.rst](runs/r3_release_1.5.rst)), whose routed hold ECO
gives the inputs 10 ps more hold margin and keeps 90 ps of setup. The 1.5
figures below are those of the release run S14
([runs/s14_release.rst](runs/s14_release.rst)) on that layout; skew and
insertion are `make clock-report` on it. Release 1.5 is commit e09e50e (the
commits after it add pictures, documents and run records). Release 1.4 is
commit 6404580
(S13), release 1.3 is release 1.2 with the metal-only ECO eco/error_mask
(run R1, commit 21af933), release 1.2 is commit d012c8e (S10), release 1.1
is commit 12be80c (S9) and release 1.0 is commit ec28171 (S7).

| Target | Limit | 1.5 at 800 MHz, `isu` (S14) | 1.5 at 900 MHz, `isu_900` (S14) | 1.4 (S13), 800 / 900 MHz | 1.2 (S10), 800 / 900 MHz | Check |
| --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C with 5% OCV, func | >= 0 | +188.4 ps | +106.0 ps | +200.9 / +122.8 ps | +160.3 / +67.0 ps | sign-off slack |
| Hold at SS and at FF, func and shift | >= 0 | +32.2 ps at SS, +14.2 ps at FF | the same | +33.3 ps at SS, +13.9 ps at FF | +25.3 ps at SS, +14.7 ps at FF | sign-off slack |
| Shift mode at 100 MHz, `scan_en` timed as data | >= 0 | setup +5.50 ns, hold +14.2 ps | the same | setup +5.51 ns, hold +13.9 ps | setup +5.47 ns, hold +14.7 ps | sign-off slack |
| Registers on port paths near the mean clock arrival | 30 ps or 5% of the period | 10.9 ps from the mean at SS (62.5 allowed), 9.9 ps in `make clock-report` | 10.9 ps (55.6 allowed) | 10.4 ps | 11.3 ps | sign-off clocks, clock report |
| Register clock skew at SS | about release 1.0's 25.3 ps | 26.1 ps, insertion 187 to 213 ps (`make clock-report`) | the same | 25.0 ps | 22.0 ps | clock report |
| SLVT share of cells | <= 25% | 1.7% of 58,539 | the same layout | 1.7% of 57,383 | 0.7% of 57,896 | floorplan check |
| Outline | 2:1, long edge south, fixed at RTL freeze | 203.04 x 101.52 um (20,613 um2, 2.000), release 1.2's | the same | the same | the same | sign-off goals and frozen |
| Pins and pin order | release 1.2's, for a drop-in replacement | 0 changes against release 1.2's DEF | the same | 0 changes | not judged | sign-off frozen |
| Starting utilization | 46% | 45.8% at the floorplan, 50.3% placed | the same | 45.3%, 50.2% | 45.5%, 50.0% | floorplan check |
| Routing and grid on M1 to M7, no M8, M9 or their vias in the GDS | none | none: the own deck passes (drc) | the same | none | none | sign-off drc (own deck) |
| Static IR drop per rail | <= 3%, SRAMs at 1 mW (800) or 1.125 mW (900) | VDD 2.50%, VSS 2.33% (estimate: SRAM views) | VDD 2.81%, VSS 2.62% (estimate) | 2.49 / 2.28%, 2.80 / 2.56% | 2.52 / 2.26%, 2.84 / 2.54% | sign-off ir |
| Workload power at TT, one instance | none | 33.3 mW | 37.4 mW | 33.0 / 37.0 mW | 33.3 / 37.4 mW | sign-off power |
| Renamed and issued per 100 cycles | >= 400 | 400 and 400 in the workload (a branch in half of the groups, in any slot), 400 and 400 with a branch in slot 0, 1 or 2 of every group | the same | 290.2 and 290.5 on the workload with its branch in any slot (400 and 400 with it in slot 3 only) | the same as 1.4 | bench, workload and decode_groups |
| Dependent issue gap after a one-cycle producer | exactly 1 | 1 in every run | the same | the same | the same | bench |
| Decode in to issue out | <= 7 cycles | 4 in the workload, 7 worst over all runs | the same | 4 (5 on the workload with its branch in any slot) | 4, 7 worst over all runs | bench |
| Mispredict to resumed renaming | <= 5 cycles | 3 | the same | 3 | 3 | bench |
| Size | about 50,000 cells and 14 SRAMs | 48,834 synthesized, 58,539 placed with 1,120 spares, 14 SRAMs, N = 24 | the same | 48,024 and 57,383 | 48,527 and 57,896 | sign-off size and placement |
| Spare cells | about 2% of placed cells, one mix in every island | 1,120 in 32 islands at release 1.2's sites, none taken | the same | none taken | none taken | floorplan check |
| Equivalence | the final netlist proved equal to the synthesised one and to the RTL | equiv proves 7,462 of 7,462 register next states; rtl passes (0 differences in 64 random runs of 20,000 cycles) | the same netlist | both pass | both pass | sign-off equiv, rtl |
| DRC and LVS | no class beyond a stock block's | DRC pass on 47 of 231 windows (36,653 markers in 12 stock rules not judged), LVS pass, router 0 | the same | DRC pass on 47 of 231 windows, LVS pass | the same | sign-off drc, lvs, routing |
| Coverage | 90% of lines and branches | 100% and 100% (513 lines, 118 branches) | judged at `isu` | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the 2 survivors are reset terms | judged at `isu` | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Faults of the serious review findings | each fails the bench | 11 of 11, with the three of the rename cut | judged at `isu` | 8 of 8 | 8 of 8 | sign-off faults |
| Hand-off views | committed views equal the rebuilt ones | views/ equal; views/isu.lef is release 1.2's byte for byte | the same views | views/ equal | views/ of 1.2 | sign-off rebuilt |
| Timing views against flat timing | agree or pessimistic | within 1.5 ps at SS setup and 1.0 ps at FF hold in every port group, or pessimistic (`make view-check` on S14's `isu` sign-off) | within 1.5 ps at SS setup and 1.0 ps at FF hold in every port group, or pessimistic (`make view-check` on S14's `isu_900` sign-off) | within 2.0 and 1.5 ps | within 1.7 and 1.1 ps | `make view-check` |
| Scan | 16 chains, every flip-flop | 16 chains of 465; shift passes through all 16 (`make check-scan` on the final layout) | the same | 16 of 465 | 464 or 465 | `make check-scan`, floorplan check |

## Status

Release 1.5 is signed off at both grades. The release run S14, a clean
clone of commit e09e50e running `make release SIGNOFF_JOBS=14`
([runs/s14_release.rst](runs/s14_release.rst)), rebuilt release 1.5's DEF
bit for bit equal to run H4's (md5 98f815a1) and release 1.2's beside it (md5
a00afa28, checked by `make check-base-layout` before the sign-off), and gave,
with the release bars:

    SIGNOFF PASS isu: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS isu_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The frozen footprint (pins, pin order and outline against release 1.2's DEF,
0 changes each), equiv (7,462 of 7,462 register next states), rtl, faults (11
of 11, at `isu`) and record (23 of 23 at `isu`) passed. The lock check has
nothing to compare in a clone that stands alone and says so; in the
project's working tree it passed 3 of 3 at both levels. The own checks
that followed on the same layout passed: the floorplan and spare checks (0
of 12 failed, 1,120 spares free), the scan shift through all 16 chains, the
four-state reset simulation, the clock report (skew 26.1 ps, insertion 187
to 213 ps at SS), the report set of `isu` and the views against flat timing.
The whole run took 167 minutes.
signoff/pending holds no row for `isu` or `isu_900`. The figures of record
come from runs of the checks that give them at both levels on the same
layout (commit e09e50e), and S14's figures equal them.

Release 1.4 (commit 6404580, S13) stays signed off at both grades, and so
does release 1.2 (commit d012c8e, S10). Release 1.3 (S11) stays not signed
off on its equivalence rows, which the command leaves undecided. Releases 1.4
and 1.2 rebuild bit for bit from this tree (`make final RELEASE=1.4` gives
09fb945f and `RELEASE=1.2` gives a00afa28); releases 1.1, 1.0 and 1.3 did so
in run Q1 on this tree's sources before release 1.5, and release 1.3 again
in run Q2 ([runs/q2_tool_rows.rst](runs/q2_tool_rows.rst)).

What 1.5 changes:

- A rename group ends only before a second branch, or before a packet or
  reserved kind that follows the branch of its rename group (interface,
  "Rename groups"), so a decode group of operations with one branch in any
  slot renames in one cycle. The checkpoint holds the map, the free-list head
  with its lap bit and P as they stand after the branch's slot, and the slots
  after the branch take the branch's checkpoint as their epoch with the
  speculative bit set. The sustained workload draws its branch
  from all four slots, and the bench checks the cut, the rates with a branch
  in slot 0, 1 or 2 of every group, and two-branch groups at each pair of
  slots.
- The layout is built again on release 1.2's floorplan with the spares free.
  The routed hold ECO lowers the inputs' hold delay by 10 ps for its repair,
  since the router reads an input's hold at FF about 9 ps better than
  sign-off, and spends setup only down to 90 ps; without both, hold at FF
  was +7.4 ps on an input (run R3).
- Releases 1.4, 1.2, 1.1 and 1.0 still rebuild bit for bit from this tree:
  `make final RELEASE=1.4` builds from sources derived by reversing
  releases/1.5/'s patches (09fb945f), and `RELEASE=1.2` also reverses the
  error mask's (a00afa28).
- The flow's own check of unconstrained endpoints runs in shift mode as well
  as in func mode.

Open points and known weaknesses:

- Worst hold at FF is +14.2 ps, 0.5 ps short of release 1.2's +14.7 ps,
  which stays the aim; the limit (0) is met with margin. The paths that bind
  are bare scan links between flip-flops on different clock gates, which the
  sign-off reads at least 2 ps below the router's figure after the routed
  hold ECO (aim 16 ps). A trial with the aim at 18 ps (flow/trial_hold.tcl,
  run H2, [runs/h2_hold_aim.rst](runs/h2_hold_aim.rst), on release 1.4's
  RTL) gave +15.0 ps for 813 more hold buffers; it was not taken into 1.5,
  whose change was the inputs' hold (run R3).
- Two mutants of the default draw survive on reset terms that change nothing
  that the interface defines (doc/verification.rst, "Mutants and coverage").
- Release 1.3 stays not signed off: its levels `isu_eco` and `isu_900_eco`
  keep their rows in signoff/pending (the sign-off's equivalence check leaves
  8 register next states undecided between the ECO's netlist and the patched
  RTL synthesised again, a fault of the command; `make eco-cones` stands in).
  Run Q2 tried both rows again with signoff 1.6d: the same 8.
- The faults check of `isu` compiles one bench copy per fault at about 5 GB,
  so `make signoff` runs that level at 6 jobs at most on a 47 GB machine.
- The size is above the planned 50,000 cells: the result lanes and the age
  matrix that the second review called for add about 40% to the synthesized
  block at N = 32, and N is already at the bottom of its range. The planned
  size is corrected to the measured placed cells, and the outline stays at
  the 46% of the RTL freeze.
- The SRAM views have a typical corner only, so SRAM timing rests on the 10%
  derate and SRAM power and drop on the power of the limits; the sign-off
  marks these as estimates.
- The DRC deck samples 47 of the die's 231 windows, as the sign-off does for
  a die of this size.
- The model does not yet follow the rule that a mispredict of a checkpoint in
  the cycle of its release wins over the release (interface, "Where requests
  meet"); the RTL does, and no run reaches that case, so it has no directed
  test.
- The hand-off netlist and SPEF are written by `make handoff` and not judged
  directly; the sign-off writes and extracts its own from the same layout.
- `make sim` builds the testbench slowly in Verilator (a 22 MB C++ function
  at the default optimization); CI and the sign-off build it at -O1, and
  `make sim-4state` runs the twelve runs in seconds.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the trimmed M7 views, runs `signoff run signoff/isu.toml --only
lock,design,bench,coverage,mutants`, takes the flow through placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), proves the placed netlist equal to
the RTL, runs `signoff run --early` on the placed DEF for both levels and holds
the layout to the floorplan, pin table and scan targets. It then checks that
the error-mask change list is the one that its generator writes, that the
sources of releases 1.4 and 1.2 derived from the tree equal theirs (with bad
copies that must fail), that release 1.3's patched copy equals release 1.4's
sources, and that the ECO refuses any release but 1.3. The function checks,
which spend most of their time compiling the bench, run beside the flow
steps. It closes with a line of passed and failed steps. `.ci/run` on a
clean clone of commit 5e8e16f, with a bare environment and an empty HOME,
passed 10 of 10 steps in 14.4 minutes; the commit after it changes this
README only.

`make signoff` builds release 1.5 from a clean checkout to the GDS with the
hold ECO stage and its hand-off views, builds release 1.2 beside it in
build/flow_1.2 and checks that its DEF is release 1.2's, runs the whole
sign-off of `isu` and then of `isu_900` with the frozen footprint table
against it, and then the project's own checks on the final layout: the
floorplan and spare checks, the scan shift through every chain, the
four-state reset simulation, the clock report, the report set of `isu`
(`make reports`) and the committed timing views against its flat timing
(`make view-check`). `make release` is the same run with the release bars,
under which nothing may be open. After it, `make reports
SIGNOFF_OUT=build/signoff/isu_900 REPORTS=build/reports_900` writes the
report set of the other level and `make power-ss` gives the workload power
at SS. `make handoff` writes the hand-off views into build/handoff/, and
`make update-views` copies the abstract and timing views into views/ after a
layout change. Other targets: `synth`, `floorplan`, `pdn`, `place`, `cts`,
`route`, `eco`, `final`, `pin-order`, `hold-buffers`, `slvt-report`,
`scan-en-report`, `floorplan-picture`, `sim`, `checks`.

`RELEASE` selects what the flow builds: 1.5 (the default, build/flow), 1.4
(build/flow_1.4, from the sources that `make source-1.4` derives by
reversing releases/1.5/'s patches), 1.2, 1.1 and 1.0 (build/flow_1.2,
flow_1.1, flow_1.0, from the sources that `make base-source` derives by also
reversing the error mask's), each rebuilt bit for bit, and 1.3, release
1.2's layout with the ECO eco/error_mask (`make metal-eco RELEASE=1.3`, in
build/eco_error_mask). `make signoff RELEASE=1.3` signs release 1.3 off at
its own levels `isu_eco` and `isu_900_eco`; releases 1.0 to 1.2 and 1.4 were
signed off at their own commits, and `make signoff` refuses them. `make
release-patches` writes releases/1.5/'s patches again from the committed
rtl/ and tb/.

A metal-only ECO is a change list in eco/ (eco/drill.eco is the drill's, on
release 1.2's layout with `RELEASE=1.2`; eco/error_mask/ holds release 1.3's
with its patches). A change list names one netlist's nets, so make runs it
only with the release that it was written for. `make metal-eco
ECO=NAME` maps it onto the spares of the release's layout and writes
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
OpenROAD-flow-scripts under `$FLOW_HOME` (make and `.ci/run` take
/opt/orfs/flow where the environment does not set it). `build/` holds every generated
file and is never committed.
