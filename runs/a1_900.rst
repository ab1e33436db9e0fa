G0 and A1: the 900 MHz grade
============================

G0 is the timing group of the new level ``isu_900`` (clk_core at 1.111 ns,
each port budget the same share of the period as at 800 MHz) on the layout
of release 1.0, as S7 built it from commit ec28171. A1 is the whole flow of
commit 883c8bb, which synthesizes and lays out the block at 1111 ps, and its
sign-off of the timing, power and ir checks of ``isu_900``. The RTL, the
outline, the SRAMs, the pins and every setting of the flow are those of
release 1.0.

Release 1.0 at 900 MHz (G0)
---------------------------

The release layout misses setup at SS by 22.8 ps, on 11 of 15,960
endpoints, with 86.3 ps in all. Hold passes at +11.95 ps (FF), as at
800 MHz. Every miss is inside the rename band, in two classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints missed
     - Worst slack
     - Worst path
   * - checkpoint kill to the queue counts
     - 4
     - -22.8 ps
     - ``u_checkpoint.br_ckpt_q[0]`` to ``g_queue[1].u_queue.count_q[4]``
   * - checkpoint release to the free-list entries
     - 7
     - -7.1 ps
     - ``u_checkpoint.oldest[0]`` to ``u_freelist.g_entry[26].tag_q[0]``
   * - rename map write
     - 0
     - +4.6 ps
     - ``u_freelist.head[0]`` to ``u_rename.map[207]``
   * - wakeup and select, SRAM paths, scan
     - 0
     - above +4.6 ps
     -
   * - port paths
     - 0
     - +41.5 ps (``br*``), the others above +84 ps
     -

The worst path has 37 cells, 33 of them LVT, and eight full adders of the
count of killed entries in a row (FAx1, up to 97 ps each at SS). It met
800 MHz with 116 ps to spare because synthesis mapped it and the flow's
repair stopped against a 1250 ps clock. Nothing in these paths needs a
change of the RTL, the floorplan or the clock tree: the flow had simply
been aimed at the slower clock.

Fix (A1)
--------

The flow takes the period from ``CLOCK_PERIOD_PS`` and builds at 1111 ps.
Synthesis then maps the block for the shorter clock (48,541 cells against
47,864), and every repair step works to it, taking SLVT cells where LVT is
too slow. No setting of the flow changed, and useful skew, placement changes
and manual sizing were not needed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of isu_900)
     - G0, release 1.0 layout
     - A1
   * - setup at SS, func
     - -22.8 ps, 11 endpoints
     - +41.5 ps
   * - hold at SS, TT and FF, func and shift
     - +25.0, +20.1 and +11.95 ps
     - +16.1, +14.7 and +10.9 ps
   * - setup at SS, shift
     - not read
     - +5.47 ns
   * - worst port group, setup at SS
     - ``br*`` +41.5 ps
     - ``br*`` +82.6 ps
   * - workload power at TT, 900 MHz
     - not run
     - 37.0 mW (cells 21.1, SRAMs 15.9)
   * - static drop, VDD and VSS
     - not run
     - 2.80% and 2.50%
   * - SLVT cells at the ECO stage
     - 223 of 55,546 (0.4%)
     - 457 of 56,328 (0.8%)
   * - hold buffers
     - 2,031
     - 2,136
   * - placed area, cells and SRAMs
     - 9,451 um2
     - 9,505 um2

The worst path of A1 runs from ``g_queue[0].u_queue.count_q[3]`` through the
queue's watermark compare (``can_dispatch``) and the dispatch stall into the
rename map (+41.5 ps). ``make slvt-report`` counts
each SLVT cell under the unit whose register ends its worst setup path: 123 in
the rename map, 51 in the free list, 18 in the busy table, 122 in the four
issue queues (39, 14, 52 and 17), 14 elsewhere, and 129 clock gates, which the
clock tree builder sizes. The share stays far below the 25% that the
specification allows.

The power and drop match the estimate of the specification (37.0 mW and
2.80%), so the grid stays as it is. The drop's worst point is again near the
payload SRAMs' clock gates at the centre of the die.

Not checked here
----------------

A1 ran only the timing, power and ir checks of ``isu_900``. The whole
sign-off of both levels on this layout is run S8. Hold at FF is 1.1 ps
below that of release 1.0; the ECO stage still aims at 10 ps for sign-off,
so the flow was not changed for it.
