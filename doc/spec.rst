ISU specification
=================

The ISU renames up to four operations a cycle and issues up to four a cycle to
the execution spine of one core. It maps 32 logical registers onto 128
physical tags, keeps up to 32 branch checkpoints of the map, and holds
operations in four issue queues until their sources are ready. Every table is
guarded by parity or a signature, and errors leave on an 8-bit report. The
chip has eight cores with one ISU each.

The block is one hardened partition, laid out flat on ASAP7 with signals and
power grid on M1 to M7, and it runs on one clock, ``clk_core``, at 800 MHz
(1.25 ns) at SS, 0.63 V, 100 C. The sign-off level, the top module and the
configuration are all named ``isu``. There is no partition below it, because
the wakeup loop spans all four queues and the rename loop spans the map, and a
boundary inside either would put port budgets inside a one-cycle loop.

What is seen at the ports, cycle by cycle, is specified in the interface
document (doc/interface.rst). This document gives the structure, the sizes,
the clocking and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Storage
   * - decode input
     - ``isu_decode_in``
     - two-group input buffer, ``dec_ready`` register, cut of a decode group
       into rename groups (the interface's rule, Rename groups), packet
       recognition, compares of register numbers inside the group
     - 2 x 4 x 112 bits
   * - rename
     - ``isu_rename``
     - map read, group bypass, map write, parity generate and check, checkpoint
       staging (map, head and P after the branch's slot), epoch and
       speculative bit of each slot
     - map of 32 x (7-bit tag + parity)
   * - free list
     - ``isu_freelist``
     - circular list of 96 tags, four pops and four pushes a cycle, lap bits,
       running signature and stored-XOR check
     - 96 x 7 bits, pointers, signatures
   * - checkpoint
     - ``isu_checkpoint``, ``isu_ckpt_ram``
     - allocation, in-order release, restore on mispredict, kill and release
       to every holder of operations, release register of ``rel*``
     - six ``fakeram_32x46``, 32 head lap bits in flip-flops
   * - busy table
     - ``isu_busy_table``
     - one ready bit for each tag, set at allocation, cleared by the buses
     - 128 bits
   * - dispatch
     - ``isu_dispatch``
     - dispatch register, steering of each operation to its queue, one
       dispatch a queue a cycle, busy-table read
     - one rename group
   * - issue queue (four copies)
     - ``isu_issue_queue``, ``isu_payload_ram``
     - entries with tags, ready bits, epoch and speculative bit, allocation
       of the lowest free entry, age matrix, wakeup from eight tags, oldest-ready
       select, select lane of the queue's result-tag bus
     - N entries and N(N-1)/2 age bits in flip-flops, payload in two
       ``fakeregfile_32x46``
   * - issue port (four copies)
     - ``isu_issue_port``
     - tag, flag and epoch registers of the port, squash of killed
       operations, payload parity check
     - 30 bits
   * - error report
     - ``isu_error_report``
     - error classes, configuration registers, injection controls,
       ``err_report`` register
     - 8 bits, watermarks and limit
   * - clock gate
     - ``isu_clock_gate``
     - wrapper around the kit's ICG, test enable from ``scan_en``
     - none

N, the number of entries of each issue queue (``IQ_ENTRIES``), is the sizing
parameter. It is planned at 32 and may be set from 24 to 32 after the first
synthesis to come nearest 50,000 placed standard cells. The payload SRAMs stay
32 words deep at every N.

The ideas follow "An HPS Implementation of VAX; Initial Design and Analysis":
the alias table with backup copies swapped in one cycle (section 3.2.1) and the
tag-broadcast wakeup of the node tables (section 3.3). The node tables'
two-section oldest-first select was the first choice for the queues. It was
replaced by an age matrix, because two long waiters, one in each section,
could stop allocation with nearly every entry free (see the design review).

Pipeline
--------

Cycle A is the cycle in which a decode group is accepted.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - A
     - accept
     - group written into the input buffer, compares of register numbers
       inside the group
   * - A+1
     - rename
     - map read, group bypass, map write, free tags popped, checkpoint staged
       from the map and free-list head after the branch's slot, one branch at
       most
   * - A+2
     - dispatch
     - steering to the queues, busy-table read merged with the four buses of
       the cycle, entry and payload written
   * - A+3
     - select
     - wakeup and oldest-ready select, entry freed, destination tag of a
       single-cycle operation on its bus, payload read address, issue
       registers loaded
   * - A+4
     - issue
     - ``iss{q}_op`` from the payload SRAM read port, the other fields from the
       issue registers

Decode to issue takes four cycles against the limit of seven. The three spare
cycles cover a decode group that is renamed in several rename groups (up to
four branches) and a group whose four operations steer to one queue, both of
which leave by A+7. A rename group holds at most one branch, because the
checkpoint SRAMs are single-port and take one write a cycle, so a rename group
ends before a second branch, and before a packet or reserved kind that follows
the branch of its rename group, which must wait for the branch's checkpoint to
be released (the interface's rule, Rename groups). The checkpoint of a branch
holds the map, the free-list head with its lap bit and P as they stand just
after the branch's slot, and the slots after the branch take the new
checkpoint as their epoch with the speculative bit set. A decode group of
operations with one branch in any slot is therefore renamed in one cycle, and
one with k branches (k of 2 to 4) in k cycles. The throughput target of four
renamed and four issued a cycle holds for decode groups of operations with at
most one branch, in any slot, that spread across the four queues.

The payload leaves straight from the SRAM read port. Its path is the SRAM's
clock-to-output (227 ps in the kit's typical view, 250 ps with the 10%
derate that a typical-only view takes) and the wire to the pin, against the
625 ps left by the output budget.

Loops that close in one cycle
-----------------------------

Two loops cannot be pipelined without changing the latencies that the
requirements fix.

The wakeup loop runs from the ready flip-flops of an entry through the
age-matrix select, the one-hot multiplexer of the destination tag, the select
lane of the result-tag bus across all four queues and the 7-bit compares of
every source of every entry, back to the ready flip-flops. At N = 24 that is
768 compares of seven bits against the four select lanes. For the planned
N = 32 (1,024 compares) the plan estimated 0.92 ns of logic and wire at SS in
LVT for a bus of about 180 um with 256 loads, about 1.05 ns with derates and uncertainty, and about 1.34 ns
in RVT. The queue band therefore uses LVT cells with SLVT on the loop, and
every other condition of select (the read-clock enable, the watermark, the
free entry) is computed from flip-flops so that nothing late gates it.

The result lanes carry the ``res*`` tags from the input registers, so their
compares start at the clock edge and lie outside the loop. They double the
compares, and the area is taken back through N.

The rename loop runs from the map and the input buffer through the map read,
the group bypass and the map write. The compares of register numbers inside a
group are made in the accept cycle and stored beside the group, so rename
only selects among tags.

Storage
-------

The rename map, the free list, the busy table and every issue-queue tag and
ready bit are flip-flops. The checkpoints sit in six single-port SRAMs and the
issue payloads in eight 1R1W SRAMs.

Each checkpoint holds the map (32 x 8 bits), the free-list head index
(7 bits) and the popped-tag XOR P (7 bits), 270 bits in six 45-bit fields.
Each field is stored with an even-parity bit in one 46-bit word of one SRAM,
all six at the address given by the checkpoint's low five bits. The head's
lap bit is kept in a 32-bit flip-flop vector beside the SRAMs. A checkpoint is
written from a staging register in the cycle after its rename cycle.

Each issue-queue payload is 92 bits in two 46-bit words: the low word holds
operation bits 44 to 0 and a parity bit, and the high word holds operation
bits 87 to 45, the branch and single flags and a parity bit.

Sizes
-----

The first table gives the estimates of the plan, made for N = 32 with two
sections a queue and four compares a source. The result lanes and the age
matrix of the second review (doc/design_review.rst, R15 to R17) added about
40% to the synthesized block at N = 32, so N was taken down to 24, the bottom of its range, and the
planned size is corrected to the measured one in the last table. Nothing is
cut or added to meet it.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate of the plan
   * - flip-flops
     - about 8,100: issue-queue entries 4,100, input buffer 900, stage and
       issue registers 1,600, free list 700, map, busy table and checkpoint
       staging 700
   * - logic cells
     - about 32,000, of which the 1,024 seven-bit wakeup compares take about
       9,000
   * - placed cells after scan, tree and repair
     - about 45,000 to 50,000 at N = 32
   * - standard-cell area
     - about 6,000 um2 (a scan flip-flop is 0.36 um2)
   * - SRAM area
     - 1,226 um2 (six of 6.08 x 11.2 um and eight of 6.08 x 16.8 um)
   * - core at 46% utilization
     - about 15,700 um2, so a die of about 178 x 89 um
   * - signal pins
     - 1,047 on the south edge with ``rel*``, a mean pitch of about 0.19 um

.. list-table:: Synthesis of the RTL with the review changes, by N
   :header-rows: 1

   * - N
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 32
     - 59,168
     - 9,372
     - 8,499
   * - 28
     - 53,318
     - 8,368
     - 7,648
   * - 24
     - 47,878
     - 7,432
     - 6,898
   * - 32, before the review changes
     - 41,936
     - 7,437
     - 6,193

Each entry of the four queues costs about 1,460 synthesized cells, so 50,000
placed cells would need N of about 19, below the range.

.. list-table:: Measured at N = 24 (release run S7, commit ec28171)
   :header-rows: 1

   * - Item
     - Measured
   * - synthesized cells
     - 47,878, of which 7,432 flip-flops and 314 clock gates
   * - placed standard cells (no fill or taps)
     - 55,914, after scan, the clock tree and hold repair
   * - standard-cell area
     - 8,158 um2
   * - SRAM area
     - 1,226 um2
   * - die
     - 203.04 x 101.52 um (20,612 um2), core 198.72 x 97.20 um
   * - utilization
     - 45.2% at the floorplan, 48.9% routed

The planned size of about 50,000 standard cells is corrected to about 56,000
at N = 24. Before the review changes the block had 51,546 placed cells at
N = 32 (sign-off run S2). The die is larger than the first estimate because
the floorplan sizes every flip-flop at its scan flip-flop's area.

RTL freeze
----------

The RTL was first frozen at commit a3c8fae with N = 32 and an outline of
194.40 x 97.20 um. The second review changed the queues, the wakeup and the
ports, so the RTL is frozen again at commit 10fc2bd with N = 24, and the
outline is fixed at 203.04 x 101.52 um (20,612 um2), set from the synthesis of
that RTL at 46% starting utilization. From the freeze the RTL changes only for
a reason from a report, a review or a failing test, and each such change
names its reason in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.4
     - The error mask of configuration command 7 (``isu_error_report``),
       with nothing else in the function changed
     - Release 1.3 made the mask a metal-only ECO of release 1.2, and its
       sign-off left the equivalence of the ECO's netlist with the patched
       RTL open (8 register next states undecided). The next base-layer
       revision takes the change into the RTL.

Clocks, modes and reset
-----------------------

``clk_core`` is the only clock. It runs at 800 MHz, an eighth of the
DDR5-6400 transfer rate, in a fixed ratio to the memory fabric. There are no
asynchronous clocks and no crossings.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Case analysis
   * - func
     - ``clk_core``
     - 1.25 ns
     - ``scan_en`` = 0
   * - shift
     - ``clk_core``
     - 10 ns
     - none

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. The shift
mode leaves ``scan_en`` free, so that the ``scan_en`` tree itself is timed as
data with the 40% budget of the scan ports, at every scan-enable pin and every
clock gate's test enable, and both inputs of each scan multiplexer are timed
at 10 ns. Every flip-flop is a scan flip-flop in one of 16 chains of nearly
equal length, with ``scan_in`` and ``scan_out`` at the east end of the south
edge. The chains are stitched by location after global placement and again
after the clock tree in the order of the tree's leaves, so that most scan hops
join two flip-flops on one leaf net. The kit's scan flip-flops have no
asynchronous reset, which is why the reset is synchronous.

Clock gating is used throughout, always through ``isu_clock_gate``. Storage
that is written rarely is gated: issue-queue entry fields written only at
allocation (one gate an entry), input-buffer entries, free-list entries, the
checkpoint staging register, the issue registers and every SRAM clock, which
is gated to its access cycles. Every gate takes ``scan_en`` on its test
enable, and every gate enable is forced on while the reset is active, so that
state behind a closed gate cannot keep its power-up value. The SRAM clock pins
are driven from the register tree, not from a separate macro tree. Each SRAM
gate drives its SRAM with no buffer between them and hangs one level higher in
the tree than the registers, so that the SRAMs take their clock about 20 ps
early. A trunk buffer that the lifted gates would load gets a twin beside it
that drives the gates alone, so that the registers below the trunk keep the
arrival that the tree was balanced for. Every SRAM input needs 50 ps of hold and has over 140 ps of setup
slack, and the early clock saves most of the hold buffers on those inputs.

``rst_n`` is synchronous and active low. It is registered at the edge, and the
registered reset resets the control logic. The raw ``rst_n`` feeds the D input
of the ``dec_ready``, ``iss{q}_valid`` and ``rel_valid`` registers and gates
the capture of ``res*``, ``ret*`` and ``br*``, so that no port accepts a
transfer while the logic behind it is in reset. Control registers are reset and data registers
are not.

Port budgets
------------

Budgets count from the mean clock arrival at the registers in func mode. The
outside driver is a BUFx2 RVT cell (BUFx4 on the clock), and each output
drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Left inside the block
   * - ``dec*``, ``br*``
     - input 560 ps
     - 690 ps
   * - ``res*``, ``rst_n``
     - input 625 ps
     - 625 ps
   * - ``ret*``
     - input 500 ps
     - 750 ps
   * - ``dec_ready``
     - output 560 ps
     - 690 ps
   * - ``iss*``
     - output 625 ps
     - 625 ps
   * - ``err_report``
     - output 440 ps
     - 810 ps
   * - ``rel*``
     - output 625 ps (half the period, as for every port without a budget of
       its own)
     - 625 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - half the period in func, 40% of the shift period in shift
     -

Every input is registered at the block edge and every output comes from a
register, except ``iss{q}_op``, so only the payload read path uses much of its
budget.

900 MHz grade
-------------

The same block is also qualified at 900 MHz, the clock of the DDR5-7200
grade, where ``clk_core`` stays an eighth of the transfer rate. The grade is a
sign-off level of its own, ``isu_900``. It keeps the RTL, the outline, the
SRAMs, the pins and their order, the shift mode and every target in cycles,
and changes only the period of the func mode, the port budgets and the power.

The func period is 1.111 ns, with the same uncertainty (35 ps for setup,
8 ps for hold). The shift clock stays at 100 MHz. Each port budget keeps the
share of the period that it has at 800 MHz, because the logic outside the
block that drives or takes each port runs on the same clock and speeds up with
it. ``constraints/func.sdc`` takes the period in ``CLOCK_PERIOD_PS`` and sets
every budget as that share, rounded up to a thousandth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share of the period
     - Outside the block
     - Left inside the block
   * - ``dec*``, ``br*``
     - 44.8%
     - input 497.7 ps
     - 613.3 ps
   * - ``res*``, ``rst_n``
     - 50%
     - input 555.5 ps
     - 555.5 ps
   * - ``ret*``
     - 40%
     - input 444.4 ps
     - 666.6 ps
   * - ``dec_ready``
     - 44.8%
     - output 497.7 ps
     - 613.3 ps
   * - ``iss*``
     - 50%
     - output 555.5 ps
     - 555.5 ps
   * - ``err_report``
     - 35.2%
     - output 391.1 ps
     - 719.9 ps
   * - ``rel*``, ``scan_in``, ``scan_out``, ``scan_en`` in func
     - 50%
     - 555.5 ps
     - 555.5 ps

Every path inside the block loses 139 ps against 800 MHz, and the payload
read path to ``iss{q}_op`` loses 69.5 ps of its share.

Power is derived from the released 800 MHz layout, whose workload drew
32.94 mW at the typical corner (sign-off run S7): 14.17 mW in the SRAMs,
18.69 mW of switching and internal power in the cells and 0.08 mW of leakage.
Switching and internal power scale with the clock, and each SRAM is taken at
1.125 mW, the 1 mW of 800 MHz scaled the same way. The same layout at 900 MHz
would draw about 37.0 mW, or 52.9 mA a rail at 0.7 V, and its static drop
would scale from 2.49% to about 2.80% of the supply, inside the 3% limit. Cells
moved to SLVT to meet the shorter period add leakage on top of this estimate.
The measured figures of the grade are in the README.

Floorplan
---------

The die is twice as wide as it is tall, with its long edge south, and its
area is set from the first synthesis at 46% starting utilization. The outline
is fixed at RTL freeze.

All signal pins are on M3 and M5 on the south edge, about 250 for each slot.
From west to east they run slot 0, slot 1, then ``clk_core``, ``rst_n`` and
``dec_ready``, slot 2, slot 3, and at the east end ``br*``, ``rel*``,
``err_report`` and scan. Within a slot the decode, issue, result-tag and retire pins stay
together, and issue port q sits with slot q. There are no signal pins on the
other edges.

.. list-table::
   :header-rows: 1

   * - Band (south to north)
     - Contents
   * - edge, about 15 um
     - input and issue registers of each slot above its pins
   * - payload, about 20 um
     - the eight payload SRAMs, queue q's pair above slot q, pin edges facing
       the queue's select logic
   * - queues, about 30 um
     - four queue columns, queue q above slot q, with the four result-tag
       buses running east and west through the band
   * - rename, to the north edge
     - map, busy table, free list and checkpoint logic at the centre,
       dispatch steering at the south side of the band, the six checkpoint
       SRAMs on the north edge facing the map

Decode data rise from each slot's input registers through the queue band to
rename, and renamed operations come back down to any queue, because any slot
may steer to any queue. These long buses and the result-tag buses are the
routing risk, and without M8 and M9 the grid takes M6 and M7 tracks that the
buses need.

Power grid
----------

VDD and VSS enter only as M7 pins at both ends of each M7 strap, on the north
and south edges, where the chip's vertical M7 grid meets the block. The rule
of no pins on the other edges is read as a rule for signal interfaces, since
the supply enters from the chip's M7 grid at the outline. The grid uses M1 and
M2 rails under the rows, vertical M5 straps, horizontal M6 straps and vertical
M7 straps over the full height, with macro grids on M5 over each SRAM's M4
rails. The short side of the die runs north to south, so a strap carries
current at most half the die height.

The SRAM views that the flow and the sign-off read are built by script from
the kit's, with their power groups removed and their timing unchanged, so
that each SRAM counts exactly the specified 1 mW that the sign-off adds. The
SRAM clocks are gated to their access cycles all the same.

The static drop limit is 3% of the supply on each rail. The block is the only
level with its own grid below the chip's M7 grid, and the chip's share of the
budget is taken above the M7 pins.

The straps are sized from the power of the testbench's workload at the
typical corner, measured by the sign-off on the routed block with the first
grid (run G1 in runs/grid.rst). It was 31.2 mW, of which 14.2 mW are the
SRAMs, 2.7 mW the clock tree and 0.07 mW leakage, so each rail carries
44.6 mA at 0.7 V. The vertical straps on M5 and M7 carry this current from the
pins to mid-height. With the current drawn evenly over the die, the drop there
is ``I * H / (8 * W * G)``, where H and W are the die's height and width and G
is the sum of ``w / (p * R)`` over the vertical straps of one net, with strap
width w, pitch p and sheet resistance R. The kit gives 0.463 ohm a square on
M5, 0.380 on M6 and 0.401 on M7, and 8.2 ohm a V6 cut. The horizontal M6
straps and the rails add a local drop near each load.

For the first grid the model gives 16.1 mV, and the sign-off measured 20.8 mV,
1.3 times as much, because the logic is densest at the middle of the die just
above the payload band, and the payload SRAMs cut a quarter of the M5 straps.
With that factor, 3% at 1.25 times the measured power needs G of at least 0.22
S. The M7 straps already have the widest width in the kit's width table (0.544
um), so their pitch is reduced to 8.64 um, and the M5 pitch is halved to 2.7
um, which also halves the rail length between M5 straps. G is then 0.253 S. M6
stays as it was, because narrower M6 straps raised the estimated drop by 0.3
points.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid (run G1)
     - Grid as built (run G3)
   * - M7 straps
     - 0.544 um every 10.8 um
     - 0.544 um every 8.64 um
   * - M6 straps
     - 0.288 um every 5.4 um
     - 0.288 um every 5.4 um
   * - M5 straps
     - 0.12 um every 5.4 um
     - 0.12 um every 2.7 um
   * - G of one net
     - 0.174 S
     - 0.253 S
   * - workload power at sign-off
     - 31.2 mW
     - 30.9 mW
   * - current per rail
     - 44.6 mA
     - 44.2 mA
   * - drop computed (factor 1.3)
     - 2.97%
     - 2.03%
   * - drop measured, VDD and VSS
     - 2.97% and 2.82%
     - 2.26% and 2.15%
   * - tracks taken on M5, M6 and M7
     - 7.1%, 14.2% and 11.9%
     - 14.2%, 14.2% and 14.8%

The measured drop of the grid as built is above the computed one because its
worst point is now a payload SRAM, whose own M4 and M5 grid does not scale
with G. It stays under 3% up to 1.32 times the measured power. The routed
block uses about 9% of the M7 tracks and 22% of the M6 tracks for signals, so
the grid leaves the buses room on both.

The grid was kept at the same widths and pitches when the die was sized again
after the second review. On the layout of release 1.0 (run S7) the workload
drew 32.9 mW at the typical corner, and the drop was 2.49% on VDD and 2.24% on
VSS. On the layout of release 1.1 (run S9) it drew 32.9 mW at 800 MHz and
37.0 mW at 900 MHz, with drops of 2.49% and 2.80% on VDD and 2.23% and 2.50%
on VSS, so the grid also serves the faster grade unchanged. On the layout of
release 1.2 (run S10), with the spare cells and the rebalanced tree, it drew
33.3 mW and 37.4 mW, with drops of 2.52% and 2.84% on VDD and 2.26% and
2.54% on VSS. Its worst point is at the clock gates of the payload SRAMs near
the centre of the die, which drive their SRAMs directly.

Spare cells
-----------

The chip fixes late bugs with metal-only ECOs after the base layers of every
block are frozen, so the block carries spare cells from release 1.2 on. They
are 1,120 cells, 2% of the placed cells, in 32 islands of 35 cells with the
same mix in every island.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (LVT)
     - Each island
     - Tied inputs
   * - two-input NAND
     - ``NAND2x1``
     - 4
     - A, B
   * - two-input NOR
     - ``NOR2x1``
     - 4
     - A, B
   * - inverter
     - ``INVx2``
     - 4
     - A
   * - 2x2 AND-OR-invert
     - ``AOI22x1``
     - 3
     - A1, A2, B1, B2
   * - 2x2 OR-AND-invert
     - ``OAI22x1``
     - 3
     - A1, A2, B1, B2
   * - two-input XOR
     - ``XOR2x1``
     - 2
     - A, B
   * - AND-OR (a multiplexer with one inverter)
     - ``AO22x1``
     - 3
     - A1, A2, B1, B2
   * - buffer
     - ``BUFx4``
     - 3
     - A
   * - scan flip-flop, no asynchronous reset
     - ``SDFHx1``
     - 4
     - D, SI, SE
   * - tie low
     - ``TIELOx1``
     - 4
     - none
   * - tie high
     - ``TIEHIx1``
     - 1
     - none

The flip-flop is the design's own, a scan flip-flop whose reset is
synchronous through the logic ahead of D, so an ECO that adds reset state
builds it from a spare flip-flop and a spare NOR or AND-OR gate fed from the
registered reset. Every spare is LVT, the design's main flavour, so that a
spare has the speed of the logic that it patches.

On the layout of release 1.2 the spares take 145 um2, 1.7% of the cell area,
and raise the placed utilization from 49.2% to 50.0%. Their leakage is 1.6%
of the block's at the typical corner, and the clock pins of the spare
flip-flops draw 0.14 mW at 900 MHz, 0.4% of the workload power (run P2 in
runs/).

Islands
~~~~~~~

The islands sit on a uniform grid of 8 columns and 4 rows over the core, one
island at the centre of each grid cell of 24.84 um by 24.30 um, so no point of
the core is farther than 17.4 um from a grid point. An island is four rows
tall and about 5 um wide, with one site between its cells for pin access, and
each of its rows starts with a tie-low cell. Cells skip over tap cells. An
island that would meet an SRAM or its halo, another island or the south pin
band (the lowest 5.4 um of the core, which holds the port buffers and the
pins' routing) takes the nearest clear place, searched over rows and sites
together. Two islands of the north row sit just below the checkpoint SRAMs
for that reason, since no rows run between those SRAMs. The worst distance
from a flip-flop, and from any cell, to the nearest island is measured on the
final layout.

Each island's four tie-low cells drive its spare inputs, about 19 each, and
never leave the island. The tie-high cell drives nothing, and an ECO that
needs a constant 1 takes it from there.

Spare flip-flops hang on the ``clk_core`` tree as ungated sinks, built with
the tree, so that an ECO reconnects only D and QN (and SI and SE, to put one
in a chain) and never adds a clock wire or a sink. The 128 sinks are 1.7% of the
register clock pins. A tied-off clock would have saved their clock power, but
an ECO would then hang a new sink on a leaf net that the tree had balanced
without it, changing that leaf's skew and the frozen tree.

Life in the flow
~~~~~~~~~~~~~~~~

The spares are placed after global placement and after the scan chains are
stitched, so they stay out of the 16 chains. They are placed fixed, and the
gates, tie cells and tie nets are marked don't-touch, so no repair, resizing
or buffering step changes them. The flip-flops are not marked, since the tree
builder refuses a don't-touch sink, and nothing else touches them because
their D, SI and SE are on don't-touch tie nets and Q is open. Every stage from
placement on checks that each spare keeps its cell, place and connections.

Instances are named ``spare_c{column}_r{row}_{kind}_{index}`` (for example
``spare_c3_r1_nand2_0``), the tie-low nets ``spare_c{column}_r{row}_zero_{index}`` and an
ECO's tie-high net ``spare_c{column}_r{row}_one``, since a net may not share a cell's name in the
netlist.
The equivalence checks compare functional mode only and find no reader of a
spare. The project's own scan check counts the spare flip-flops apart from the
chains, and ``make check-spares`` holds the final layout to this plan.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO starts from the routed database of a release and a change
list in eco/. Each line either places a gate of one of the island kinds on
named nets, or moves a load pin to another net:

.. code-block:: none

   gate drill_buffer buf A=net_in Y=net_out
   move u_unit.u_cell/A net_out

A change list names the nets and instances of one release's netlist, so it
runs only on the layout that it was written for: make binds each change list
to one release (the drill to release 1.2's layout, the error mask to release
1.3, which starts from release 1.2's), and the stage stops before it maps
anything when a moved pin's instance or pin is not in the layout.

Every pin of a gate but a flip-flop's clock must be named, and ``0`` and ``1``
name the island's tie-low and tie-high nets, so that no input stays tied by
omission. A net that does not exist yet is created. Gates that share a new net
form a group, which takes one island: the nearest one, from the centre of the
drivers of the existing nets that the group reads, the loads of those that it
drives and the loads moved onto its new nets, that has a free spare of every
kind that the group needs. A spare is free while its inputs are on its
island's tie nets and its output is open. A group that no island within 50 um
can take fails the stage, so a wide change (a 4-bit multiplexer needs four
AO22 cells, one more than an island has) is split into groups by hand.

A change of function names its groups: a line ``group NAME`` puts the gates
that follow into one group, which may name its island (``island=c3_r1``), and
``avoid SPARE`` keeps a spare out of use. Groups take islands in the order of
the list, and a group's centre also counts the islands of groups already
placed that share a new net with it. A flip-flop whose SI and SE are given as
``scan`` goes into a chain link: ahead of the nearest flip-flop on one of the
shortest chains, whose scan input and enable it takes, and whose scan input
moves to its QN. A link longer than 20 um gets a spare BUFx4 beside each of
its flip-flops. The stage writes the new chain file and fails if a stitched
flip-flop is missing from it.

The stage takes the don't-touch mark off each spare that it uses and off the
tie nets that change, makes the edits, and marks the tie nets again. The wires
of every net whose pins changed are then removed, tie nets included. The
router's own incremental mode loads the other wires but may move them to make
way, so the router runs in a session of its own on a copy of the DEF in which
every other net is special wiring with exactly its shapes. It routes the
changed nets alone, and their routes are spliced into the release's DEF, so
the DEF of the ECO differs from the release's in the changed nets alone. Every
cell keeps its place and the filler stays. The stage then checks the whole
layout's routing and writes the GDS, the netlist, the spares taken
(eco_spares.txt) and a summary with the nets routed and the time taken.

An ECO is signed off with its own configuration for each level
(signoff/isu_eco.toml and signoff/isu_900_eco.toml), which adds a frozen
table against the release's DEF: placement, base layers (every cell and the
filler), clock tree, pins, pin order and outline stay. The table holds no
wiring layer, because a net that an ECO reconnects loses its old wire
wherever that ran, up to M7, and the check records how many nets were
routed again. The ECO's own targets are no cell added, removed, resized or
moved. An ECO that changes the function names its patched copy of the
design (RTL, model and bench, made by ``make eco-source`` from the patches in
eco/NAME/) and the netlist synthesised from the patched RTL, and holds its
own hand-off views, committed under views/NAME.

Error mask (release 1.3)
------------------------

Release 1.3 adds an 8-bit error mask to the error report, written by
configuration command 7, which was illegal before. The interface document
gives its behaviour at the ports. In the RTL (the patch eco/error_mask/rtl.patch
of ``isu_error_report``) the mask is a register with the synchronous reset of
the other configuration registers, command 7 writes its value field in the
packet loop so that the higher slot wins, and the report's next state is

.. code-block:: none

   err_report <= (clear ? 0 : err_report) | (event_now & ~mask)

so an event is judged by the mask held in the cycle at whose end it would set
its bit. Command 7 is no longer in the default branch, so it is never
reported as class 5.

Release 1.3 changes no base layer. It is made as a metal-only ECO on the
routed database of release 1.2 with spare cells alone, and signed off against
that database.

ECO plan
~~~~~~~~

The change list eco/error_mask/changes.eco is written by
eco/error_mask/changes.py from the patch's logic. It reads nets of the release
1.2 netlist whose functions were found by simulating the netlist from random
register states against the RTL's decode, and the equivalence check of the
ECO's netlist with the patched RTL proves each of them in place.

.. list-table:: Nets that the new logic reads
   :header-rows: 1

   * - Function
     - Nets
   * - rename group fires (``fire``)
     - net5906, a buffered copy
   * - registered reset, and its inverse
     - net3393 (reset), net3424 (not reset)
   * - clear of the error report (command 2 applied)
     - net1836, a buffered copy
   * - slot s in the rename group, kind 1, command bits 27:24 of slot s
     - inverted and true copies of the head-entry multiplexer outputs, one
       of each where it has more slack
   * - value bits 35:28 of slot s
     - the same multiplexer outputs, 32 nets
   * - ``packet_valid`` and the raw illegal decode of slot s
     - four nets each
   * - the old class-5 event, ``err_report`` next states and outputs
     - the eight D nets and flip-flop outputs

The logic divides into groups, and each group takes one island:

* ``report_i`` (eight), ``hold_west`` and ``hold_east``: the mask in front of
  each ``err_report`` flip-flop. The D pin moves to
  (next & ~mask) | (bit & ~clear & ~reset), an AO22 whose second term holds a
  bit that is already set, since the old next state cannot tell a held bit
  from a new event. The hold term is a NOR2 of the clear and the reset, one for
  the west flip-flops and one for the east ones. Bit 2 ends the slowest path
  of the block through the clear, so its mask goes instead on the signature
  event where that enters the next state (``_087312_/B2``).
* ``mask_j_low`` and ``mask_j`` (eight each): a chain of four 2:1
  multiplexers from slot 0 to slot 3, so that the highest slot with command 7
  wins, ending in an OAI22 that takes the chain's result when the group fires,
  the mask otherwise, and 0 in reset. The stages of slots 0 and 1 form a group
  of their own, so that they sit near the decode nets that they read. The
  mask flip-flop drives its own OAI22 and a BUFx4, which drives the report
  gate and the first stage.
* ``fire``: the inverted fire and the OR of fire and reset, each with a BUFx4
  for the eight OAI22s.
* ``select_s`` (four): slot s holds command 7 in the rename group, from the
  group-slot bit, the kind and the command bits, with a BUFx4 on each
  polarity, since all eight multiplexers read both.
* ``illegal_0`` and ``illegal_1``: the class-5 event without the command 7
  packets, packet_valid & illegal & ~select over the four slots, which takes
  the place of the old class-5 net at its one pin (``_086128_/B2``). The old
  class-5 gate is left without a load.

The groups take islands in this order: report gates next to their
flip-flops, the multiplexers, the fire group, the decode of command 7 and the
class-5 event. One spare (``spare_c3_r0_ao22_1``) is left out, because with
B1 and B2 both taken the router left an end-of-line fault at those pins in
every call. The change list uses 123 spare gates and 8 spare flip-flops.

Each mask flip-flop is a spare ``SDFHx1`` on the ``clk_core`` tree. Its D is
the OAI22 above, whose inputs include the inverted fire-or-reset term, so the
registered reset clears it through a spare gate like every other register of
the design. The stage puts each one ahead of the nearest flip-flop B on one
of the shortest chains: it takes B's scan input and scan enable, and B's scan
input moves to its QN. The eight chains of 464 flip-flops take one each, so
all 16 hold 465 afterwards, and the stage writes the chain file that the scan
shift check reads. A link longer than 20 um gets a spare BUFx4 beside each of
its two flip-flops, which drives the long wire, so that no x1 output drives
it.

Timing at 900 MHz is judged on the routed ECO with the sign-off's extraction.
The new paths start at the decode multiplexers (select and value bits) and at
``fire`` and end at the mask flip-flops, and the masked report paths end at
``err_report``. The class-0 set path starts behind the map read and gains one
AO22 in front of ``err_report[0]``. Each tapped net gains one load and is
routed again, which costs the rename paths through the decode multiplexers
part of their slack: the worst setup slack at 900 MHz falls from +67.0 ps to
+31.6 ps and the worst hold slack from +14.7 ps to +7.6 ps (run R1 in runs/).

Error mask in the RTL (release 1.4)
-----------------------------------

From release 1.4 the error mask is part of the RTL (rtl/isu_error_report.sv is
release 1.3's patched copy), and the bench checks it in every run
(``+test=errors`` runs the mask cases after a reset). The function is release
1.3's. Release 1.4 is the next base-layer revision of the chip and replaces
releases 1.2 and 1.3 there without a change to the chip's routing:

* The outline, the pins, their shapes and their order are release 1.2's. The
  sign-off proves it with a frozen table against release 1.2's DEF that keeps
  ``pins``, ``pin_order`` and ``outline`` and nothing else, since every cell
  is placed again.
* The floorplan is release 1.2's: SRAM places, pin groups, grid and straps,
  and the 32 spare islands of the same mix at the same sites, all 1,120
  spares free.
* The mask register and its logic are placed by the placer with the rest of
  the error report, and its eight flip-flops join the scan chains through the
  normal stitching, so the 16 chains hold 465 flip-flops each (7,440).
* The constraints, uncertainties, OCV, SLVT limit and hold rules are release
  1.2's. The setup repair of placement, the tree and global routing aims at a
  slack of 60 ps (``setup_margin``). Without it the repair stops at zero
  slack, and in the first build of release 1.4 one queue's occupancy count,
  whose adder tree synthesis had mapped one full adder deeper than in 1.2,
  ended the flow at +35.7 ps at 900 MHz. The nets between the ports and
  their buffers are kept from placement on, since with the margin the repair
  took the port buffer of ``rst_n`` out. The flow then ends at +103.4 ps at
  900 MHz, and the sign-off reads +122.8 ps (+200.9 ps at 800 MHz) and
  +13.9 ps of hold at FF (run R2).

Releases 1.0 to 1.2 stay buildable: ``make final RELEASE=1.2`` (and 1.1, 1.0)
builds from the RTL and bench before the mask, which ``make base-source``
derives by reversing the ECO's patches on a copy and checks against the sums
of release 1.2's files (eco/error_mask/base_1.2.md5). ``RELEASE=1.3`` applies
the ECO to that layout again.

Verification
------------

The reference model (tb/isu_model.sv) was written from the interface
document, and the self-checking testbench (tb/isu_tb.sv) compares the block
with it in every cycle and checks end-to-end properties of its own. Its runs
are listed in doc/verification.rst. The sustained workload prints the
figures that the specification's limits hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``renamed_per_100_cycles``
     - operations renamed in 1,000 steady cycles, divided by 10
     - at least 400
   * - ``issued_per_100_cycles``
     - operations issued in the same window, divided by 10
     - at least 400
   * - ``decode_to_issue_cycles``
     - issue cycle minus acceptance cycle of an operation with ready sources
       into an empty queue, worst slot of its group
     - at most 7
   * - ``dependent_issue_gap_cycles``
     - issue cycle of a consumer minus that of its single-cycle producer,
       with nothing older ready in the consumer's queue
     - exactly 1
   * - ``mispredict_to_rename_cycles``
     - rename cycle of the first correct-path group, offered from M+1, minus M,
       for a group whose other rename conditions hold from M+3
     - at most 5
