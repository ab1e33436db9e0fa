E1: metal-only ECO drill on release 1.2 (not released)
=======================================================

The drill takes one change that keeps the function through the metal-only
ECO stage and signs the result off at both levels against the release's
database. It is a trial of the stage and of the ECO sign-off, not a release.

Change
------

eco/drill.eco gives net ``_030924_`` (an AO21 output with ten loads and 280
ps of setup slack at 900 MHz) a spare buffer for its three east loads, 31 um
from its driver:

.. code-block:: none

   gate drill_buffer buf A=_030924_ Y=drill_east
   move remap11016/B drill_east
   move remap11716/B drill_east
   move remap11729/A drill_east

``make metal-eco`` (commit 90e1332, on the 1.2 layout in build/flow) mapped
the buffer onto ``spare_c4_r1_buf_2``, the nearest free buffer, 15.6 um from
the centre of the driver and the moved loads. Three nets changed:
``_030924_``, the new ``drill_east`` and the tie net
``spare_c4_r1_zero_0`` that the buffer's input left. The other 58,822 nets
were held as special wiring while the router routed the three, and their
routes were spliced into the release's DEF. The stage took 46 s and 59 s with
the GDS. The router's check of the whole spliced layout found no violation,
and the DEF differs from the release's in the three nets alone.

Sign-off
--------

``make eco-signoff`` ran signoff/isu_eco.toml and signoff/isu_900_eco.toml,
each a whole run with the frozen table against build/flow/final/isu.def
(``--record``, since these levels had no recorded figures, so their record
check was not applicable), and then ``make eco-check``. The two runs took 46
and 40 minutes on six cores, beside other runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (C1)
     - E1 at 800 MHz
     - E1 at 900 MHz
   * - verdict
     - not a whole run
     - ``SIGNOFF PASS isu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
     - ``SIGNOFF PASS isu_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
   * - frozen: placement, base layers, clock tree, pins, pin order, outline
     - start of the comparison
     - 0 changes each
     - 0 changes each
   * - cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - none
     - 3
     - 3
   * - setup at SS
     - +160.3 ps (800), +67.0 ps (900)
     - +160.25 ps
     - +66.97 ps
   * - hold at FF
     - +14.7 ps
     - +14.7 ps
     - +14.7 ps
   * - workload power at TT
     - 33.29 mW (800), 37.42 mW (900)
     - 33.29 mW
     - 37.42 mW
   * - wire length
     - 528,968 um
     - 528,980 um
     - 528,980 um

The buffer's own paths have 340 ps of setup slack at 900 MHz by the router's
extraction (build/eco_drill/reports/eco_paths.txt). ``make eco-check`` passed
all 12 checks with one spare taken: the floorplan, scan and spare rules hold
on the ECO's layout.

What the drill changed in the stage
-----------------------------------

The first version of the stage removed the changed nets' wires and called the
router's incremental mode on the whole database. On the first spare layout
it routed the change cleanly but moved one neighbouring net (``_028588_``)
to make way, which the router's notes also warn of. The stage now holds
every other net as special wiring of its exact shapes in a session of its
own (scripts/eco_hold_nets.py) and splices the routes of the changed nets
back, and the neighbour stayed.

The frozen check's ``layers`` list holds the wiring of the layers that it
names. A first table that named M1 to M7 as the layers that may change
failed on every one of them. One that held V5 to M7, with the ECO routed on
M2 to M5, still failed, since the reconnected net ``_030924_`` had run on M6
and M7 and lost those wires. So the table holds no wiring layer, the
placement, base layers and tree carry the metal-only rule, and the number of
rerouted nets shows that the ECO touched its own nets alone. In the drill,
``_030924_`` ran on M1 to M7 before and after the change, ``drill_east`` on
M1 to M6 and the tie net on M1 to M4, so the drill changes the masks of every
metal and via layer from M1 to M7 and none of the base layers.

A change list that gave a NAND2 only its input A and output, tried on the
first spare layout, stopped the stage before any edit with ``eco: gate probe:
pin B of nand2 is not named``.

Not checked: a group of several gates, a spare flip-flop and its scan
stitching, and an ECO that changes the function; the timing views and the
other hand-off files of the ECO's layout were not written.
