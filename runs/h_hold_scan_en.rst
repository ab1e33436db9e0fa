H0 to H6 and T2: scan_en in shift mode, and the hold buffers
============================================================

The layout signed off in S4 was rebuilt from commit a818bd0, whose flow is
that of S4, in a new build folder (run H0). A sign-off of the timing, power
and ir checks on it gave the S4 figures again: setup +86.9 ps at SS, hold
+11.1 ps at FF, 33.4 mW and 2.55% drop on VDD. Runs H1 to H6 changed the flow
from the clock tree on, each in its own build folder, and were judged at the
flow's own reports. T2 is a sign-off of the timing and logic groups on the
layout of H5, the flow of commit a789f4b.

scan_en in shift mode
---------------------

Until now func.sdc held ``scan_en`` at 0 and shift.sdc at 1, so no mode timed
the ``scan_en`` tree. shift.sdc now leaves it free. The shift mode then times
the tree at every scan-enable pin and clock-gate test enable against the
10 ns shift clock, with the 4 ns input budget of the specification, and both
inputs of every scan multiplexer. ``make scan-en-report`` reads the final
layout and its parasitics in one session for each corner and gives the
arrival and slack at those pins.

.. list-table::
   :header-rows: 1

   * - Figure (shift mode)
     - H0, SS
     - H0, FF
     - H5, SS
     - H5, FF
   * - latest arrival at a scan-enable pin (7,432 pins)
     - 4,523.6 ps
     - 4,307.5 ps
     - 4,529.4 ps
     - 4,309.0 ps
   * - earliest arrival at a scan-enable pin
     - 383.7 ps
     - 220.8 ps
     - 358.4 ps
     - 207.3 ps
   * - latest arrival at a test enable (314 gates)
     - 4,515.9 ps
     - 4,298.2 ps
     - 4,530.0 ps
     - 4,302.6 ps
   * - earliest arrival at a test enable
     - 357.6 ps
     - 210.7 ps
     - 352.7 ps
     - 206.9 ps
   * - setup slack at those pins, scan-enable and test enable
     - +5,581 and +5,485 ps
     - +5,741 and +5,708 ps
     - +5,579 and +5,488 ps
     - +5,738 and +5,703 ps
   * - hold slack at those pins, scan-enable and test enable
     - +132.9 and +189.0 ps
     - +72.4 and +97.3 ps
     - +92.9 and +163.5 ps
     - +53.1 and +88.8 ps

The tree is six buffers deep from the port, about 280 ps at SS, and its
leaves drive up to 16 pins with slews up to 155 ps. It met both checks with
wide margins, so neither the tree nor its placement was changed. The sign-off
T2 timed the shift mode with ``scan_en`` free: setup +5.43 ns at SS, hold
+25.0 ps at SS and +12.0 ps at FF, all checks of the timing group passed.

Hold buffers by class
---------------------

``make hold-buffers`` (flow/hold_buffers.tcl, scripts/hold_buffers.py) finds
every buffer that hold repair inserted, takes the worst hold path through it
at both corners with the stage's parasitics, and sorts it by the start and end
of that path. H0 had 5,150 of them in its final layout, 11% of its cells.

.. list-table::
   :header-rows: 1

   * - Class
     - H0
     - H1
     - H5 (kept)
   * - scan hop (flop to the next flop's SI)
     - 2,526
     - 320
     - 327
   * - input, ``dec*``
     - 1,163
     - 902
     - 946
   * - input, ``res*``, ``ret*``, ``br*``, ``rst_n``
     - 143
     - 78
     - 82
   * - SRAM input, checkpoint SRAMs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``)
     - 665
     - 480
     - 386
   * - SRAM input, payload SRAMs (``wdata_in``, ``waddr_in``, ``wen_in``)
     - 399
     - 307
     - 50
   * - register to register, decode to dispatch
     - 235
     - 235
     - 229
   * - ``scan_in`` port to the first flop
     - 19
     - 12
     - 11
   * - all
     - 5,150
     - 2,334
     - 2,031

The causes found and the fixes made:

- Scan hops. The chains were stitched after global placement in stripes by
  location, before the tree existed, so most hops joined two flops on
  different leaf nets. A hop is only the flop's clock-to-output, about 35 ps
  at FF, and the skew between two leaves, with the 5% derate on the part of
  the tree that they do not share and the 8 ps uncertainty, left it short of
  the flow's 10 ps margin. After the
  tree, flow/scan_reorder.tcl now stitches the chains again in the order of
  the leaves: leaves are cut into 16 stripes by flop count, each stripe is
  walked up its west half and down its east half, and the flops of a leaf
  follow each other. Only the hops between two leaves remain.
- SRAM inputs. Every SRAM input needs 50 ps of hold in the SRAM's view, and
  the tree builder had put a lone BUFx12f between each SRAM's clock gate and
  its SRAM, which made the SRAMs about 20 ps later than the registers that
  write them. flow/sram_clock.tcl removes that buffer, sizes the gate to
  ICGx6p67DC so that it drives the SRAM itself, and hangs the gate one level
  higher in the tree. The SRAM inputs keep over 140 ps of setup slack.
- Every class. Hold repair may now use the kit's delay cells HB1xp67 to
  HB4xp67, which the flow bars elsewhere with the other xp cells. One
  HB4xp67 gives the delay of three BUFx2 at FF.

Runs that decided these steps:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Decision
   * - H1
     - chains again after the tree, delay cells for hold
     - 2,334 hold buffers, routed setup +105.2 ps (flow)
     - kept
   * - H2
     - SRAM buffer removed, gate lifted one level, gate not resized (tree stage only)
     - 1,007 at the tree stage, against 1,058 in H1. The ICGx2 now drove the
       SRAM clock pin itself in 51 ps, so the SRAM was no earlier.
     - gate resized in H3
   * - H3
     - as H2, gate sized to ICGx6p67DC (tree stage only)
     - 809 at the tree stage, the checkpoint SRAM clock 14 ps earlier than in H2
     - kept
   * - H4
     - as H3, gate lifted two levels (tree stage only)
     - 866 at the tree stage. The checkpoint SRAM buffers fell from 249 to
       26, but setup at the tree stage fell from +79.0 to +55.2 ps and the
       decode inputs rose from 321 to 529, because 22 gates loaded the upper
       tree.
     - rejected
   * - H5
     - H3 through routing and the ECO
     - 2,031 hold buffers, routed setup +99.4 ps (flow)
     - kept, commit a789f4b
   * - H6
     - H5 without hold repair at the tree stage
     - 1,853 hold buffers, but routed setup fell to +75.1 ps
     - rejected

The classes that stay large, and why:

- Inputs (1,028 buffers, about two delay cells for each of 452 decode
  inputs). The specification's minimum input delay is 0 against the mean
  clock arrival, so an input may change right after the mean edge, while a
  capturing register sees the late clock with the 5% derate and the skew
  and still needs its hold time, the 8 ps uncertainty and the flow's 10 ps
  margin. The input delay is the specification's and stays.
- Checkpoint SRAM data (386). The map is written from the rename stage
  registers through one inverter, and the SRAM's 50 ps hold exceeds that path
  by about 25 ps after the early clock. Lifting the gates by a second level
  removed them (H4) at a cost in setup and tree balance that was not taken.
- Decode to dispatch (229). These are single-gate paths between two units
  whose leaves lie apart, and the derate on the part of the tree that they do
  not share makes up most of the 20 ps skew that the hold check sees.
- Scan hops (327). They sit where a chain passes from one leaf net to the
  next.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - H0 (S4 flow)
     - H5
   * - hold buffers
     - 5,150
     - 2,031
   * - placed cells, fill left out
     - 61,450
     - 58,222
   * - standard-cell and macro area
     - 9,735 um2
     - 9,451 um2
   * - setup, func SS (sign-off)
     - +86.9 ps
     - +116.2 ps (T2)
   * - hold, func SS, TT and FF (sign-off)
     - +19.4, +17.4, +11.1 ps
     - +25.0, +20.1, +12.0 ps (T2)
   * - hold, shift SS, TT and FF (sign-off)
     - +19.4, +17.4, +11.1 ps
     - +25.0, +20.1, +12.0 ps (T2)
   * - setup, shift SS (sign-off)
     - +5.42 ns
     - +5.43 ns (T2)
   * - clock skew and port-register skew (sign-off, SS)
     - 15.4 and 9.7 ps
     - 25.3 and 16.6 ps (T2)
   * - power on the workload
     - 33.4 mW
     - in the whole sign-off S6

The earlier SRAM clocks widen the skew that the sign-off reports, since the
SRAMs now take their clock about 20 ps before the registers. The payload
SRAMs drive the ``iss*_op`` ports, so they count among the port registers,
whose limit is 30 ps from the mean.

T2
--

``signoff run signoff/isu.toml -D flow=build/flow_new --only timing,logic``
on the H5 layout passed every check that it ran (13 passed, verdict
SIGNOFF PARTIAL as for every --only run): size, structure, equiv, crossings,
rtl, electrical, parasitics, corners, slack, clocks, sdc, constrained and
exceptions. It took 26 minutes with four cores. The rtl check noted that 33 of 23,978 compare
points, SRAM data pins, rest on 20,000 random cycles, as before. The scan
chains of the reordered layout passed ``make check-scan`` (5,123 cycles at
10 ns, 0 mismatches) and the floorplan check passed on the final DEF.
