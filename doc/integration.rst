ISU integration notes
=====================

One ISU sits in each of the eight cores, between the decoder and the
execution spine. The block is delivered as a routed, flat hard macro on the
M1 to M7 stack with its own views. This note gives what the core and the chip
need to place, connect and time it.

The block comes in two speed grades on one layout: ``isu`` with
``clk_core`` at 800 MHz and ``isu_900`` at 900 MHz. Both are signed off on the
same GDS, and every view below serves both. Release 1.5 is the current
release. It renames a decode group of operations with one branch in any slot
in one cycle, carries the error mask of release 1.3 in its base layers, and is
pin-compatible with releases 1.2 to 1.4: the outline, the pins, their shapes
and their order are the same, so it replaces any of them in the chip without a
change to the chip's routing. Run figures are named by their run in runs/.
S14 is the release run of release 1.5 at both levels (its layout is H4's, bit
for bit), S13 that of release 1.4, S10 that of release 1.2 and S9 that of
release 1.1. Geometry comes from flow/settings.tcl
and from the final layout through the pin order table.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into build/handoff/,
each timing view and its parasitics in a session with one corner loaded.
``make signoff`` and ``make release`` write them before the sign-off runs.
The abstract and the two timing views are also committed in views/
(views/isu.lef, views/isu_SS.lib, views/isu_FF.lib), and the sign-off's
rebuilt check holds them equal to the ones just built, so a committed view
always belongs to the signed-off layout. ``make update-views`` copies new ones
in after a change of the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Checked by
   * - layout
     - ``isu.gds``, a copy of build/flow/final/isu.gds
     - the sign-off's drc (the kit's deck, and signoff/decks/no_upper_metal.drc,
       which allows no shape on V7, M8, V8, M9 or V9) and lvs, which read
       this GDS
   * - abstract
     - ``isu.lef``
     - the sign-off's rebuilt check, which requires the committed copy to
       equal the one just built
   * - timing, slow and fast
     - ``isu_SS.lib``, ``isu_FF.lib``, written without the input drivers,
       which the model would otherwise count into every arc, on the sign-off's
       extraction, with the sign-off's derates in every arc (run V1)
     - the rebuilt check, with every figure of the committed copies within 1%
       or 0.5 ps of the ones just built, and ``make view-check`` against the
       flat sign-off
   * - netlist
     - ``isu.v``
     - none directly. It is written from the final database, and the
       sign-off writes its own netlist from the same layout, proves it equal
       to the synthesized netlist and the RTL (equiv, rtl) and simulates it
       (gatesim).
   * - parasitics, slow and fast
     - ``isu_SS.spef``, ``isu_FF.spef``, one set of RC rules for both corners
     - none directly. They are extracted by OpenROAD's extractor with the kit's
       rules and cut resistances, as the sign-off extracts its own, and were
       equal to the sign-off's but for the date line in run V1.
   * - constraints
     - ``func.sdc``, ``shift.sdc`` and ``environment.sdc`` from constraints/
     - the sign-off's sdc, constrained, exceptions, clocks and slack checks, in
       both modes at SS, TT and FF
   * - pin order
     - doc/pin_order.csv, committed
     - ``make check-floorplan`` (item pin table), at 4_place and again on the
       final DEF after the sign-off
   * - technology
     - the trimmed M7 technology LEF (build/kit/asap7_tech_m7.lef), built by
       ``make setup`` from the installed kit
     - ``make check-views`` and ``make test-upper-metal-deck``

Technology setup
~~~~~~~~~~~~~~~~

Integration builds the M1 to M7 stack from the installed kit with
``make setup``, with ``FLOW_HOME`` set to the flow installation whose
platforms/asap7 holds the kit. flow/setup/trim_metal.py copies the kit's
technology LEF (lef/asap7_tech_1x_201209.lef) to build/kit/asap7_tech_m7.lef
and leaves out the layers V7, M8, V8, M9 and V9 and every via and via rule
that names one of them.

.. list-table::
   :header-rows: 1

   * - Kit file
     - Statements removed
   * - asap7_tech_1x_201209.lef
     - ``LAYER`` V7, M8, V8, M9 and V9
   * - asap7_tech_1x_201209.lef
     - ``VIA`` VIA78, VIA89 and VIA9Pad
   * - asap7_tech_1x_201209.lef
     - ``VIARULE`` M8_M7, M9_M8 and Pad_M9
   * - setRC.tcl
     - ``set_layer_rc`` of the V7 and V8 cuts

Nothing else changes. The same target writes the SRAM Liberty views without
their power groups (build/kit/fakeram_32x46.lib, fakeregfile_32x46.lib) and a
KLayout technology (build/kit/asap7_m7.lyt) that streams the DEF against the
trimmed LEF. ``make check-views`` compares each copy with the kit's file, the
LEF block by block and the Liberty table by table, loads the copies in
OpenROAD, and shows that copies with a planted fault fail.
``make test-upper-metal-deck`` shows that the own deck flags one M8 shape and
passes a clean layout.

Outline and pins
----------------

The outline is a rectangle twice as wide as it is tall, 203.04 x 101.52 um,
with its long edge to the south, facing the execution spine. Every signal pin
is on the south edge, on M3 and M5, in the spine's order from west to east:
slot 0, slot 1, ``clk_core``, ``rst_n`` and ``dec_ready``, slot 2, slot 3,
then ``br*``, ``rel*``, ``err_report`` and the scan ports. Within a slot the
decode, issue, result-tag and retire pins of that slot stay together, so the
spine's lane for slot s needs no crossing over other lanes. There are no
signal pins on the other edges.

Signal pins alternate between M3 and M5 within each group. An M3 pin is
0.018 um wide and an M5 pin 0.024 um, both 0.384 um long from the edge. Their
centres lie on the kit's tracks as flow/floorplan.tcl makes them, at
0.009 + 0.036k um on M3 and 0.012 + 0.048k um on M5 from the west edge.

VDD and VSS are M7 pins at both ends of each vertical M7 strap, on the north
and south edges. Nothing else of the chip may route over the block on M1 to
M7.

Pin order table
~~~~~~~~~~~~~~~

doc/pin_order.csv lists every pin of the final layout, one row for each
signal pin and one for each M7 supply pin. ``make pin-order`` writes it from
build/flow/final/isu.def with scripts/pin_order.py, and the table is
committed. ``make check-floorplan`` compares the DEF of the stage that it
checks with the table, and the floorplan's signal pins as well, and fails on
any pin added, missing, moved, resized, on another layer or out of order.
Signal pins are placed at the floorplan and supply pins with the power grid,
and neither moves after that, so the check passes at 4_place and on the final
DEF alike.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``pin``
     - port name. VDD and VSS have a row for each M7 pin.
   * - ``use``
     - ``signal``, ``power`` or ``ground``
   * - ``edge``
     - edge of the outline that the pin touches, ``south`` or ``north``
   * - ``layer``
     - M3, M5 or M7
   * - ``x``, ``y``
     - centre of the pin in um, from the lower-left corner of the block
       placed R0
   * - ``width``, ``length``
     - size in um along the edge and into the block
   * - ``index``
     - place along the edge from west to east, from 0

Signal pins and supply pins are counted apart on each edge, and VDD and VSS
share one count. The 1,047 signal pins have the indexes 0 to 1046 on the
south edge. The 46 supply pins of each edge have the indexes 0 to 45,
starting with the VSS strap at x = 4.32 um.

Placement and orientation
-------------------------

The pin order is fixed to the spine, with slot 0 at the west end. A placement
keeps it only if slot 0 stays west and the signal pins face the spine. R0 and
MX do both. MY and R180 reverse the order along the edge, so they cannot be
used.

.. list-table::
   :header-rows: 1

   * - Placement (DEF)
     - Signal pins
     - Slot 0
     - M7 supply pins
     - Use
   * - R0 (N)
     - south edge, order as in the table
     - west
     - as in the table
     - spine south of the block
   * - MX (FS)
     - north edge, same x and order, y = 101.52 um - y
     - west
     - north and south ends trade places at the same x
     - spine north of the block
   * - MY (FN)
     - south edge, order reversed, x = 203.04 um - x
     - east
     - VDD and VSS trade offsets
     - not allowed
   * - R180 (S)
     - north edge, order reversed
     - east
     - VDD and VSS trade offsets
     - not allowed

Mirroring about the x axis keeps every x, so the M7 offsets and the track
positions of the signal pins stay the same under MX. Mirroring about the y
axis would move each strap by half a pitch, because the width is 23.5 strap
pitches, and would put VDD where VSS was. The abstract LEF and the table give
the pins of the block placed R0.

Supply grid and power
---------------------

The block's M7 straps run over the full height, one VDD and one VSS strap in
each pitch (flow/pdn.tcl, flow/settings.tcl). The first strap, a VSS strap,
lies a quarter pitch (2.16 um) inside the core, whose edge is 2.16 um
(``core_margin``) inside the die. Each strap ends in a pin 1.0 um long on the
north and on the south edge. The chip's vertical M7 grid must land on these
pins with the same pitch and offsets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - M7 strap width
     - 0.544 um
     - flow/settings.tcl (``m7_width``)
   * - pitch of each net
     - 8.64 um
     - flow/settings.tcl (``m7_pitch``)
   * - VSS strap centres, R0 and MX
     - x = 4.32 + 8.64k um, k = 0 to 22
     - doc/pin_order.csv
   * - VDD strap centres, R0 and MX
     - x = 8.64 + 8.64k um, k = 0 to 22
     - doc/pin_order.csv
   * - supply pins
     - 46 of each net, 23 on each edge, 0.544 x 1.0 um
     - doc/pin_order.csv

The block's west edge must therefore lie on the centre line of a VDD strap of
the chip's grid, or a whole number of pitches from one. An origin on a
multiple of 0.144 um, the least common multiple of the M3 and M5 pitches,
keeps the signal pins on tracks with the kit's offsets, and 8.64 um is 60 such
steps.

Power and static drop are those of the testbench's workload at the typical
corner (0.7 V), with each SRAM at the power of the limits: 1 mW at 800 MHz and
1.125 mW at 900 MHz. The sign-off solves the drop with the supply ideal at the
block's M7 pins. The chip's own drop up to the pins adds to it, and a total
of 3% leaves the chip the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz
     - 900 MHz
     - Run
   * - workload power at TT, one instance
     - 33.3 mW (19.1 mW in the cells, 14.2 mW in the SRAMs)
     - 37.4 mW
     - S14
   * - current in each rail, one instance
     - 47.6 mA
     - 53.5 mA
     - from S14
   * - workload power at TT, eight instances on the same workload
     - 266.4 mW
     - 299.5 mW
     - from S14
   * - workload power at SS (0.63 V), one instance
     - 30.4 mW: 16.4 mW in the cells, of which 0.75 mW leakage, and the
       SRAMs at 1 mW each
     - 34.1 mW: 18.3 mW in the cells, of which 0.75 mW leakage, and the
       SRAMs at 1.125 mW each
     - ``make power-ss`` on S14
   * - static drop with ideal supply at the pins, VDD and VSS
     - 2.50% (17.5 mV) and 2.33% (16.3 mV)
     - 2.81% (19.7 mV) and 2.62% (18.3 mV)
     - S14
   * - share of the 3% limit that the block uses, VDD and VSS
     - 83% and 78%
     - 94% and 87%
     - from the drop
   * - left to the chip's grid down to the pins, VDD and VSS
     - 0.50 and 0.67 points (3.5 and 4.7 mV)
     - 0.19 and 0.38 points (1.3 and 2.7 mV)
     - from the drop

The worst point of the drop on both rails lies at the root buffer of the
clock tree, ``clkbuf_0_clk_core``, near the centre of the die at both grades
(S14), away from the pins. The maps are runs/release_1.5/isu/ir_drop.png and
runs/release_1.5/isu_900/ir_drop.png.

Clock and reset
---------------

``clk_core`` is one clock at 800 MHz, or 900 MHz in the faster grade, taken
in a fixed ratio to the memory fabric. The block's own tree drives every register and all fourteen SRAM
clock pins. The timing views give the insertion delay from the pin, which the
core's tree must balance against the spine's registers.

``rst_n`` is synchronous and active low, registered at the edge. The block
holds ``dec_ready``, every ``iss{q}_valid`` and ``rel_valid`` low while its
logic is in reset and ignores ``res*``, ``ret*`` and ``br*`` given while ``rst_n`` is low.
The spine can therefore be reset in the same cycles without a handshake.

Port budgets
------------

The block meets the budgets of the specification's limits at its pins,
counted from the mean clock arrival at its registers. The spine must use the
other part of each cycle. At 900 MHz each budget is the same share of the
period as at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget left to the spine, 800 MHz
     - 900 MHz
   * - ``dec*``, ``br*`` inputs
     - 560 ps after the clock
     - 497.7 ps
   * - ``res*`` inputs
     - 625 ps
     - 555.5 ps
   * - ``ret*`` inputs
     - 500 ps
     - 444.4 ps
   * - ``dec_ready``
     - 560 ps before the next clock
     - 497.7 ps
   * - ``iss*``
     - 625 ps
     - 555.5 ps
   * - ``err_report``
     - 440 ps
     - 391.1 ps
   * - ``rel*``
     - 625 ps
     - 555.5 ps

Hold is timed with a minimum input delay of 0 on every input, against the
same mean clock arrival at the block's registers (constraints/func.sdc, and
constraints/shift.sdc in shift mode). The block thus assumes that no input
changes before the clock edge has reached its registers on average, which is
its mean insertion delay after the edge at ``clk_core``. In release 1.5 the
insertion of its registers is 187 to 213 ps at SS (mean 200 ps) and 107 to
125 ps at FF (mean 116 ps), and that of the SRAM clock pins 133 to 172 ps at
SS and 73 to 104 ps at FF, since the SRAMs are clocked early (``make
clock-report`` on the final layout; release 1.4: mean 214 and 124 ps).
When the core balances its tree against the mean, as the clock section asks,
a spine output path of zero delay or more meets the assumption. Every hold
path of the block, those from the inputs included, was timed this way, and
the worst hold slack is +14.2 ps at FF at both grades (S14).

Timing views against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing views carry the block's insertion as clock tree path arcs, so the
chip must time them with a propagated clock. They already hold the block's
own on-chip derates (5% on cells and nets, 10% on the SRAMs), so the chip
must not derate the ISU instance again. ``make view-check`` times the SS view
alone for setup and the FF view for hold, with the sign-off's port delays,
drivers and reference clock arrivals, and sets each port group's worst slack
beside the flat sign-off's (release 1.5, ``isu_900``, func mode, on the
sign-off of the release run S14):

.. list-table::
   :header-rows: 1

   * - Group
     - View, setup SS
     - Sign-off, setup SS
     - View, hold FF
     - Sign-off, hold FF
   * - ``dec*`` inputs
     - +172.5 ps
     - +171.6 ps
     - +17.6 ps
     - +18.1 ps
   * - ``res*`` inputs
     - +301.8 ps
     - +300.4 ps
     - +21.6 ps
     - +22.2 ps
   * - ``ret*`` inputs
     - +350.2 ps
     - +348.7 ps
     - +22.1 ps
     - +22.7 ps
   * - ``br*`` inputs
     - +108.1 ps
     - +111.7 ps
     - +33.7 ps
     - +33.7 ps
   * - ``iss*`` outputs
     - +262.4 ps
     - +264.3 ps
     - +49.4 ps
     - +48.4 ps
   * - ``dec_ready``
     - +398.8 ps
     - +399.3 ps
     - +69.4 ps
     - +68.4 ps

The views agree with flat timing within 1.5 ps at SS setup and 1.0 ps at FF
hold in every port group, or read worse (release 1.4: 2.0 and 1.5 ps). Before release 1.1 they were up to 35 ps optimistic at SS setup and
18 ps at FF hold, because the writer left the derates off the clock-to-output
arcs, missed one kind of cell arc and took the router's extraction, and
because the check itself had no port drivers (run V1). A chip that times the
block by these views needs no margin beyond its own.

Spine and decoder duties
------------------------

Three rules of the interface document bind the logic outside the block and
are easy to miss:

* A branch is resolved on ``br_ckpt`` = (``iss{q}_epoch`` + 1) mod 64, the
  checkpoint one above the epoch that the branch left with.
* The spine keeps the epoch and speculative bit of each operation it holds,
  and clears the bit of every operation of epoch c when ``rel_valid`` is high
  with ``rel_ckpt`` = c. It applies the kill rule of a mispredict to those
  bits.
* After a mispredict in cycle M the decoder withdraws or replaces in M + 1 any
  group that it offered and the block did not accept, since the block keeps
  every group that it accepts from M + 1.

Scan
----

Every flip-flop of the design is on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The 128 spare flip-flops are not, until an ECO takes one. The shift clock is ``clk_core`` at 100 MHz with ``scan_en``
high, which also opens every clock gate. The kit's scan flip-flop has only an
inverted output, and each flip-flop passes the bit on from it, so the data of
a chain are inverted at each flip-flop.

build/flow/scan_chains.txt gives the chains of the final layout, from which
the test program is written. They are stitched again after the clock tree in
the order of its leaves, so the file of the final layout differs from the
one written after global placement (scan_chains_place.txt). Its first line is a comment naming the fields.
Each chain then has a line ``chain i length inverted scan_in[i] scan_out[i]``
followed by ``length`` lines, each naming one flip-flop instance, in order
from ``scan_in[i]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``i``
     - chain number, 0 to 15
   * - ``length``
     - flip-flops on the chain
   * - ``inverted``
     - ``length`` mod 2. A bit shifted in at ``scan_in[i]`` leaves
       ``scan_out[i]`` complemented when it is 1.

The flip-flop at place p of a chain (0 at ``scan_in``) holds the shifted bit
inverted p times. From release 1.4 every chain holds 465 flip-flops, 7,440 in
all, so every chain inverts, but the test program must still take
``inverted`` from the file, since in release 1.2 the chains held 464 or 465. ``make check-scan`` shifts through every chain of
the netlist in simulation with the order and inversions of the file, and
``make test-check-scan`` shows that a swapped scan input, a reordered file
and a wrong inversion each fail.

Spare cells and metal-only ECOs
-------------------------------

From release 1.2 the block carries 1,120 spare cells in 32 islands, so that a
late fix can be made in the metal layers alone, with the base layers of the
block unchanged. Every island holds the same 35 LVT cells.

.. list-table::
   :header-rows: 1

   * - Kind in the change list
     - Cell
     - Each island
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 4 each
   * - ``inv``
     - ``INVx2``
     - 4
   * - ``aoi22``, ``oai22``, ``ao22``
     - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 3 each
   * - ``xor2``
     - ``XOR2x1``
     - 2
   * - ``buf``
     - ``BUFx4``
     - 3
   * - ``flop``
     - ``SDFHx1``, clocked from the ``clk_core`` tree
     - 4
   * - ties
     - ``TIELOx1`` (one for each row of the island), ``TIEHIx1``
     - 4 and 1

The islands lie on a grid of 8 columns and 4 rows. Each is 4.8 um wide and
four rows (1.08 um) tall, and the table gives their lower edges, from the
final layouts of releases 1.2, 1.4 and 1.5, which place every spare at the
same site (flow/spares.tcl writes them to
reports/spares_islands.txt). Columns 2, 5, 6 and 7 of the north row are up
to 1.1 um off their column's x or wider by up to 0.7 um, where they skip a
tap cell.

.. list-table::
   :header-rows: 1

   * - Islands
     - x of the west edge (um)
     - y of the south edge (um)
   * - ``spare_c{0..7}_r0``
     - 12.20, 37.04, 61.88, 86.72, 111.56, 136.40, 161.24, 186.08
     - 13.77
   * - ``spare_c{0..7}_r1``
     - the same
     - 38.07
   * - ``spare_c{0..7}_r2``
     - the same
     - 62.37
   * - ``spare_c{0..7}_r3``
     - the same, but 60.80 for column 2 and 137.48 for column 5
     - 86.67, but 84.78 for columns 3 and 4, below the checkpoint SRAMs

No flip-flop of the design is farther than 15.9 um from an island, and no
cell farther than 16.4 um (``make check-floorplan`` on the final layout of
release 1.5; 15.2 and 16.4 um in release 1.2).
The spare inputs are tied low, their outputs are open, and the spare
flip-flops are off the scan chains. ``make check-floorplan`` holds a layout
to all of this.

An ECO is a change list in eco/, taken by ``make metal-eco ECO=NAME`` onto
the released layout (build/flow for release 1.5, build/flow_1.2 with
``RELEASE=1.3``) and written to build/eco_NAME. Each gate of
the list goes to the nearest free spare of its kind, gates joined by new nets
go to one island together, and the stage routes only the nets whose pins
changed while every other wire stays exactly as released.
``make eco-signoff ECO=NAME`` signs the result off at both levels against
the release with a frozen table, and ``make eco-check ECO=NAME`` runs the
floorplan, scan and spare checks with the spares that the ECO took. A spare
flip-flop that an ECO takes must also be put on a scan chain, through its SI
and SE, which the scan check requires. The flip-flop has only an inverted
output, so a chain that takes one inverts from there on, and the stage writes
the chain file again for the test program.

Release 1.3: the error mask
---------------------------

Release 1.3 is release 1.2 with one metal-only ECO, eco/error_mask. Its base
layers are those of release 1.2: every cell, its place and the filler are
unchanged, and the chip takes new masks for the changed metal and via layers
alone. ``make final RELEASE=1.2`` builds release 1.2 in build/flow_1.2, and
``make metal-eco RELEASE=1.3`` applies the ECO in build/eco_error_mask.
``make signoff RELEASE=1.3`` does both and signs off the ECO's layout.

Configuration command 7 now writes an 8-bit error mask (value bits
``dec{s}_op[35:28]``), and bit i of the mask stops class i from setting
``err_report`` bit i. The mask is 0 after reset, an event is judged by the
mask held in the cycle at whose end it would set its bit, and a bit already
set stays set until a clear. Firmware that wants to silence a noisy class
writes the mask once after reset and clears the report. The interface
document gives the cycles for each class and the cases where requests meet.
Command 7 is no longer reported as class 5, and commands 8 to 15 still are.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - mask set (layers whose shapes changed, ``make eco-masks``)
     - M2 to M7 and V1 to V6, in 274 nets; M1 and every base layer
       unchanged
   * - spares taken
     - 133 of 1,120: 8 flip-flops, 22 NOR2, 21 OAI22, 14 AO22, 14 inverters,
       13 NAND2, 13 AOI22 and 28 buffers, 10 of them on scan links
   * - scan chains
     - 16 of 465 flip-flops each (release 1.2: 464 or 465), the eight mask
       flip-flops one in each chain that had 464; the chain file is
       build/eco_error_mask/scan_chains.txt
   * - hand-off views
     - views/error_mask/ (LEF and Liberty at SS and FF), written by
       ``make update-eco-views`` from the ECO's layout

Spares left in each island after the ECO (of 35):

.. list-table::
   :header-rows: 1

   * - Row
     - c0
     - c1
     - c2
     - c3
     - c4
     - c5
     - c6
     - c7
   * - r3 (north)
     - 35
     - 35
     - 35
     - 35
     - 30
     - 35
     - 35
     - 35
   * - r2
     - 35
     - 35
     - 35
     - 17
     - 18
     - 34
     - 32
     - 35
   * - r1
     - 35
     - 35
     - 34
     - 18
     - 18
     - 23
     - 33
     - 35
   * - r0 (south)
     - 34
     - 34
     - 33
     - 18
     - 19
     - 35
     - 32
     - 35

The islands of columns 3 and 4 in the middle of the block, next to the
decode, are half used, so a later ECO near the decode will reach farther.

Release 1.4: the error mask in the base layers
----------------------------------------------

Release 1.4 is built again from the RTL, which holds the error mask, on
release 1.2's floorplan, and is the next base-layer revision of the block.
Its function at the ports is release 1.3's. For the chip:

* The outline (203.04 x 101.52 um), every pin, its shape and its place in
  the order are release 1.2's and 1.3's. The abstract LEF views/isu.lef is
  byte for byte release 1.2's, doc/pin_order.csv is unchanged, and the
  sign-off's frozen table against release 1.2's DEF (pins, pin order and
  outline) passes at both levels.
* All 1,120 spares are free again, in the same 32 islands at the same sites
  with the same mix, so release 1.4 is as ready for a metal-only ECO as 1.2
  was.
* The mask register is placed with the rest of the error report, and its
  eight flip-flops are on the scan chains, 465 flip-flops on each of the 16.
* Release 1.3's timing views stay in views/error_mask/ for a chip that
  keeps 1.3.

Release 1.5: rename groups
--------------------------

Release 1.5 is built again from the RTL on release 1.2's floorplan. A rename
group ends only before a second branch, or before a packet or reserved kind
that follows the branch of its rename group (the interface's rule, Rename
groups), where release 1.4 cut after each branch. A decode group of operations
with one branch in any slot is therefore renamed in one cycle, and 400
operations are renamed and 400 issued per 100 cycles when every group has a
branch in slot 0, 1 or 2 (release 1.4: 200). For the chip and the spine:

* The operations after the branch in its rename group leave on ``iss*`` with
  the branch's own checkpoint as their epoch and the speculative bit set, as
  those of the next rename group did before. A mispredict of the branch kills
  them by the same rule, so the spine's kill and release logic is unchanged.
* A packet that follows the branch of its rename group starts the next
  rename group, which waits until the branch's checkpoint is released, as
  before.
* The outline, every pin, its shape and its place in the order are release
  1.2's, and views/isu.lef is unchanged; the frozen table against release
  1.2's DEF passes at both levels. All 1,120 spares are free at the same
  sites.
* The timing views in views/ are release 1.5's.

Errors
------

``err_report`` is sticky. The core's error logic should read it, log the
classes, and clear it with a configuration packet (command 2). The classes
and the injection commands are in the interface document.
