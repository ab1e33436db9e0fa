T1: the clock tree rebalanced after the SRAM gates' lift
========================================================

Release 1.1 had 50.8 ps of register skew at SS against 25.3 ps in release
1.0, and 10.9 ps of hold margin at FF against 12.0 ps. The latest registers
were the entry fields of queue 2 behind their allocation gates, and the
earliest SRAM clock pins those of the payload SRAMs of queues 0, 2 and 3.

Cause
-----

The tree builder was not the cause. Timed on placement estimates straight
after clock_tree_synthesis, the 1.1 tree had 14.4 ps of register skew (200.9
to 215.3 ps). The skew came from flow/sram_clock.tcl, which runs after the
tree is built. It removes the buffer between each SRAM clock gate and its
SRAM and lifts the gate one level up the tree, so that the SRAMs take their
clock early. On the 1.1 layout all 22 lifted gates (two for each payload
SRAM, one for each checkpoint SRAM) landed on four third-level trunk nets that
the builder had balanced without them, and the extra load slowed every
register below those trunks.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Gates lifted onto it
     - Registers below
     - Their arrival after the lift
   * - ``clkbuf_3_2``
     - 11
     - 565
     - +37.4 ps
   * - ``clkbuf_3_4``
     - 6
     - 1,467
     - +19.3 ps
   * - ``clkbuf_3_0``
     - 4
     - 1,276
     - +14.5 ps
   * - ``clkbuf_3_1``
     - 1
     - 1,146
     - +5.1 ps

The latest register of 1.1, an entry field of queue 2 at 243.0 ps, hangs
below ``clkbuf_3_2``, and the early SRAM gates of queues 0, 2 and 3 sit on
the lightly loaded trunks. The leaf buffers that the gates left also ran
early, by up to 10.3 ps for the 80 registers below ``clkbuf_leaf_16``. The
lift took the skew from 14.4 to 49.3 ps. In release 1.0 the same lift took
it from 14.3 to 26.7 ps: that tree was one level deeper (973 buffers against
682), so its gates landed on seven nets, mostly leaves, and its worst trunk
moved by 7.5 ps.

Fix
---

With ``tree_balance`` set (flow/settings.tcl), flow/sram_clock.tcl keeps the
lift and then gives each trunk buffer that took lifted gates a twin of the
same cell at the same place, driven from the same net with the same
non-default rule, which drives the gates alone at the depth that the lift
gives them. Each buffer that the gates climbed past is resized, among the
tree's buffers, to the size whose mean arrival at its loads comes nearest to
the one before the lift. On the 1.1 layout the twins took the skew from 49.3
to 22.1 ps on placement estimates, and the resizing (three of eight buffers)
to 19.3 ps.

The routed hold ECO aimed at 14 ps for 10 ps at sign-off. It now aims at
16 ps for the 12 ps that this release asks for at FF
(``eco_hold_margin``). ``RELEASE=1.0`` and ``RELEASE=1.1`` keep the old tree
and margin (run B1).

Runs
----

T1 ran on the 1.1 netlist and floorplan without spares, with the sign-off's
timing checks alone (``signoff run signoff/isu_900.toml --only timing``, and
the same for isu). C1 is the 1.2 layout with spares, judged by the sign-off
runs that renewed the recorded figures (``--only`` placement, routing,
timing, power and drop, with ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (S9)
     - T1, twins only
     - T1, twins and resizing
     - C1, 1.2 with spares
   * - register skew at SS, flow
     - 49.9 ps
     - not read
     - 20.8 ps
     - 23.2 ps
   * - register skew at SS, sign-off
     - 50.8 ps
     - 25.7 ps
     - 20.7 ps
     - 22.0 ps
   * - worst port register from the mean, sign-off
     - 34.5 ps
     - 14.8 ps
     - 10.9 ps
     - 11.3 ps
   * - setup at SS, 900 MHz
     - +41.5 ps
     - +58.6 ps
     - +72.5 ps
     - +67.0 ps
   * - hold at SS / FF, sign-off
     - +16.1 / +10.9 ps
     - +32.8 / +11.3 ps
     - +30.1 / +12.0 ps (11.994)
     - +25.3 / +14.7 ps
   * - hold buffers
     - 2,136
     - not counted
     - 2,320
     - 2,374

With the tree balanced, the worst hold paths at FF are scan hops from QN to
SI between gated entries of queues 0 and 1, whose launching gate is an SLVT
cell. The routed ECO padded them to 14 ps by the router's extraction, which
sign-off read as 11.99 ps. At a 16 ps aim, C1 reads 14.7 ps.

Hold buffers
------------

``make hold-buffers`` counts the hold buffers of the 1.2 layout by the class
of their worst hold path (the table is generated in
build/flow/reports/hold_buffers.rst).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1
     - 1.2
   * - decode inputs
     - 690
     - 1,070
   * - SRAM data pins (``wd`` of the checkpoint SRAMs, ``wdata`` of the payload SRAMs)
     - 413 and 203
     - 575 and 35
   * - scan hops
     - 298
     - 389
   * - register to register across units
     - 398
     - 210
   * - other inputs, ``scan_in`` to the first flop, the rest
     - 134
     - 95
   * - all
     - 2,136
     - 2,374

The decode inputs took the most. Port budgets count from the mean register
arrival, and in 1.1 the late trunks pulled the mean up, so the decode input
registers sat 8 to 12 ps early and had input hold for free. Now they sit at
the mean and the minimum input delay of 0 needs padding. The SRAM
write-data pins need 50 ps of hold at every corner, and the scan hops took
more in the routed ECO at the higher aim. Fewer buffers would need the input
registers clocked early on purpose, which the port-skew limit of the
specification bounds.

The 1.1 column is the table of the 1.1 layout rebuilt without spares, whose
DEF equals S9's (run B1).

Not checked: T1's layouts were judged by the timing checks alone.
