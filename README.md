# ISU: error-checked rename and issue unit

The ISU renames four operations a cycle onto 128 physical tags and issues up
to four a cycle from four 24-entry issue queues to the execution spine of one
mainframe core. It keeps 32 branch checkpoints of its rename map in six
single-port SRAMs and the queue payloads in eight 1R1W SRAMs, guards every
table with parity or a running signature, and reports errors on an 8-bit
port. It is one flat hard macro on ASAP7 with signals and power grid on M1
to M7, closed at 800 MHz at SS, 0.63 V, 100 C.

![Routed layout](doc/images/isu_layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and their
cycle-by-cycle behaviour in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the testbench
in [doc/verification.rst](doc/verification.rst). The runs that made the
figures are recorded in [runs/](runs/README.rst).

## Targets and results

Figures are from sign-off run S4 at commit 8029058
([runs/s4_signoff.rst](runs/s4_signoff.rst)) unless the row says otherwise.
The sign-off's verdict on that run was `SIGNOFF PASS isu`. The design of S4
is the one after the second review of the plan (doc/design_review.rst, R12 to
R21). Run S5 repeated the whole sign-off from a clean clone of commit
98fb72d with the same verdict and figures, and its record check passed
([runs/s5_signoff.rst](runs/s5_signoff.rst)). Runs S2 and S3 signed off the
design before the second review.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C with 5% OCV, func | >= 0 | +86.9 ps | S4, sign-off slack |
| Hold at SS and at FF, func and shift | >= 0 | +19.4 ps at SS, +11.1 ps at FF | S4, sign-off slack |
| Shift mode at 100 MHz | >= 0 | setup +5.42 ns, hold +11.1 ps | S4, sign-off slack |
| Port budgets and skew at port registers | 5% of the period or 30 ps from the mean | worst 4.6 ps | S4, sign-off clocks |
| SLVT share of cells | <= 25% | 0.3% of 59,142 | S4, `make check-floorplan` |
| Outline | 2:1, long edge south | 203.04 x 101.52 um (2.000) | S4, sign-off goals and floorplan check |
| Starting utilization | 46% | 45.2% at the floorplan, 50.4% routed | S4, floorplan check |
| Routing and grid on M1 to M7, no M8, M9 or their vias in the GDS | none | none: the own deck finds 0 shapes | S4, sign-off drc (own deck) |
| Static IR drop per rail, SRAMs at 1 mW | <= 3% | VDD 2.55%, VSS 2.30% (estimate: SRAM views) | S4, sign-off ir |
| Renamed and issued per 100 cycles | >= 400 | 400 and 400 | S4, bench workload |
| Dependent issue gap after a one-cycle producer | exactly 1 | 1 in every run, with no case left out | S4, bench |
| Decode in to issue out | <= 7 cycles | 4 in the workload, 7 worst over all runs | S4, bench |
| Mispredict to resumed renaming | <= 5 cycles | 3 | S4, bench |
| Size | about 50,000 cells and 14 SRAMs | 59,142 placed cells, 14 SRAMs, N = 24 (planned size corrected, doc/spec.rst) | S4, sign-off placement |
| DRC and LVS | no class beyond a stock block's | DRC 0, LVS pass, router 0 | S4 |
| Coverage | 90% of lines and branches | 100% and 100% | S4 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | S4 |
| Scan | 16 chains, every flip-flop | 16 chains of 464 or 465, shift passes | S4, `make check-scan` |


## Status

The design is signed off: runs S4 and S5 gave `SIGNOFF PASS` at the only
level, `isu`, and the project's own checks passed on the same layout. The RTL is
frozen again at commit 10fc2bd with N = 24 after the second review, and the
outline is fixed at 203.04 x 101.52 um (doc/spec.rst, section RTL freeze).
No item is pending, so there is no signoff/pending.

Open points and known weaknesses:

- The size is above the planned 50,000 cells: the result lanes and the age
  matrix that the second review called for add about 40% to the synthesized
  block at N = 32, and N is already at the bottom of its range. The planned size is corrected to
  the measured 59,142 placed cells, and the outline was sized again at 46%.
- Hold at FF has 11.1 ps of margin after the ECO stage, on scan inputs and
  decode input pins, whose minimum input delay is 0.
- The SRAM views have a typical corner only, so SRAM timing rests on the 10%
  derate and SRAM power and drop on the 1 mW of the limits; the sign-off marks
  these as estimates.
- The DRC deck samples 47 of the die's 231 windows, as the sign-off does for
  a die of this size.
- Three mutants of the default draw survive (listed in doc/verification.rst),
  and a draw with seed 3 catches 26 of 30, exactly the bar.
- The hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF at SS and
  FF, netlist, SDC) are written from the final layout after the sign-off run
  and are not judged by it.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the trimmed M7 views, runs `signoff run signoff/isu.toml --only
lock,design,bench,mutants`, takes the flow through placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), proves the placed netlist equal to the RTL, runs
`signoff run --early` on the placed DEF and holds the layout to the floorplan
and scan targets. It takes about 20 minutes and closes with a line of passed
and failed steps.

`make signoff` rebuilds everything from a clean checkout to the GDS with the
hold ECO stage (about 10 minutes on eight threads), runs the whole sign-off
(about 50 minutes), and
then the project's own checks: the floorplan and scan targets with the SLVT
share, the scan shift of the final netlist through every chain, the
four-state reset simulation and the clock report. `make handoff` writes the
hand-off views into build/handoff/. Other targets: `synth`, `floorplan`,
`pdn`, `place`, `cts`, `route`, `eco`, `final`, `sim` (the testbench runs),
`checks`, `ir-workload`, `doc-picture`.

The project needs these installed tools: the sign-off command `signoff`
(version 1.6d), which judges the design and is the only sign-off; the
synthesis, place-and-route, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst); Verilator,
OpenROAD, KLayout and Python 3; and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated
file and is never committed.
